The node ECO's access retry in a session of its own (trial eco_session)
=======================================================================

In run ``clean11`` the node's ECO stopped its first detailed route with
DRT-1231 on ``u_store.g_store[0].u_sram.read_compare$_DFF_P_/SE``, a pin
that the ECO did not touch. The retry in the same session destroyed the 335
nets near that cell and the ECO's own 824 nets and routed again. It began at
848 router markers, grew to 3,348 in its first iteration and came back to
848, and so did every later detailed route of that session: the four router
reports (``6_eco_drc.rpt``, ``6_eco_drc_again.rpt``, ``6_eco_pass1_drc.rpt``
and ``6_eco_pass1_drc_again.rpt``) have the same md5 sum. 848 is the marker
count at which the stopped route ended (``Completing 60% with 848
violations``).

Trial
-----

Trial ``eco_session`` ran on run ``clean11``'s routed node (the base
variant's ``6_final``) at commit ``c2e463d`` with eight threads, in a work
folder of its own. Commands and scripts were kept outside the repository.

1. The ECO up to its first detailed route, then the database written. The
   ECO's figures matched run ``clean11``'s (98 cells resized, 88 hold
   buffers, 447 cells new or resized, 824 nets routed again).
2. A new session on that database: detailed routing stopped with the same
   DRT-1231 on the same pin, at the same point (760 markers at 50%, 848 at
   60%). Pin access itself found every pin an access point
   (``#stdCellPinNoAp = 0``). A second ``detailed_route`` in that session ran
   pin access again but logged no ``Reading design``, and its first
   iteration began at ``Completing 10% with 848 violations``. It was
   stopped there.
3. A new session on the database of step 1, with the wires of the 300 nets
   near the cell destroyed as the retry chooses them: the route ran through
   and ended at 0 markers after six iterations (2,500, 139, 90, 2, 2, 0).
4. A new session with every signal wire destroyed except the clock nets
   (23,198 wires), guides kept: stopped after its first iteration (8,538
   markers), once step 3 had passed.

Result
------

The router keeps its own copy of the design from one ``detailed_route`` to
the next in a session, and the stopped run leaves that copy part routed
with its markers. A retry in the same session cannot clear them. The ECO's
retry now runs in a new session (``flow/steq_node/eco_sessions.sh``): each
detailed route is preceded by writing ``6_eco_route.odb``; on DRT-1231 the
session writes the note ``6_eco_resume.tcl`` with the cell's name and ends
with status 3, and the next session reads that database, destroys the nets
near each cell in the note and routes again (commit ``c2dde76``).

Not run in the trial: the closing passes after step 3, and any sign-off
check on its database.
