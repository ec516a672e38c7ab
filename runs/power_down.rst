Power-down on the final netlists
================================

``scripts/power_down.sh`` ran in ``make signoff`` of run ``clean4``
(commit ``790a750``) on the node's and the partition's final netlists after
their ECOs, with fast models of the platform's cells (186 cells checked
against the platform's models, ``CELL-CHECK PASS``). The sequence is the
one in ``doc/own_checks.rst``, section Power-down: power-up, a mute with the
unmute three cycles later, a regulator trip 50 ps after a clock edge, and
the power case's power-down followed by power-up, memory clear, tap reload
with writes aimed at words in flight and ``update_enable``.

::

    [1] rail off
    [734] rail on, 33424 partition registers and words unknown
    [7784] rail off
    [8494] rail on, 33424 partition registers and words unknown
    [10361] rail off
    [11072] rail on, 33424 partition registers and words unknown
    [13928] rail off
    [14638] rail on, 33424 partition registers and words unknown
    4608 beats checked (1536 against the model, 3072 with zero added), 5147 words forwarded
    4 rail-off periods, top registers walked in 17732 cycles, 83 unknown at the baseline
    65566 times a top register took unknown data with the rail on
    POWER-DOWN PASS: sums exact and no unknown at the top through 4 rail-off periods
    power_down: ran 819 s in all

.. list-table::
   :header-rows: 1

   * - rail-off period
     - off at cycle
     - on at cycle
     - cycles off
   * - power-up
     - 1
     - 734
     - 733
   * - mute and unmute
     - 7,784
     - 8,494
     - 710
   * - regulator trip
     - 10,361
     - 11,072
     - 711
   * - power-down of the power case
     - 13,928
     - 14,638
     - 710

Every beat of the nine passes was checked: 1,536 against the model's sums
and 3,072 as ``psum_in`` passed through with zero added, while the taps
were cleared or the rail was off. All 5,147 error-link words left on time.
No top register that was known turned unknown while the rail was off, and
no output was unknown. With the rail on, the bench counts top registers that
take unknown data and does not fail on them (``doc/own_checks.rst``). The
log names only the first of the 65,566: bits of the psum tags
(``edge_psum_tag``, ``strip_psum_tag``, ``u_comb.sum_tag`` and
``u_comb.local_tag``) in the four cycles from 169 cycles after the second,
third and fourth rail-on, then 32 bits of ``u_store.out_data`` at cycle
20,006.

Run ``clean2`` simulated its own final netlists in the same way. Its log
holds the same lines as ``clean4``'s, and only the cell check (188 cells)
and the run time (1,127 s) differ. The run before the node's ECO change (``clean1``'s
netlist) was not simulated. Not covered here: the last block's sums at a
power-down beat by beat and the sequencer's states, which the sign-off
bench covers on the RTL.
