Akimiski-STEQ plan
==================

Akimiski-STEQ is one node of a chain of eight chips that together equalize 128
antennas for eight users. The node takes 16 antennas, turns each block of
their samples into 64-bin spectra by overlap-save, multiplies each spectrum by
a tap for every user, and adds the per-user products to the partial sums that
come from the upstream node. The chain head turns the finished sums into
decisions and sends the per-user error spectra back down the chain, where
every node adapts its taps by block frequency-domain normalized LMS in the
delayed form of "An Efficient Systolic Architecture for the DLMS Adaptive
Filter and Its Applications" (Van and Feng), Section II.

The node is built in ASAP7 at 1.0625 GHz (941 ps). Four identical hardened
partitions (``steq_part``, placed as ``u_part0`` to ``u_part3``) hold the
filters on the switched supply ``VDD_SW``, and the always-on top
(``steq_node``) holds the chain logic on ``VDD``. Ports, packets and registers
are in :doc:`interface`.

Arithmetic
----------

Every quantity is a two's complement integer. ``floor`` is rounding toward
minus infinity (an arithmetic right shift), ``sat16`` clamps to -32768 to
32767, and ``wrap19`` keeps the low 19 bits as a signed value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - format
   * - input sample x
     - 12-bit I and Q
   * - spectrum X
     - 16-bit I and Q, the DFT divided by 4
   * - tap W
     - 16-bit I and Q, Q1.15, saturating on update
   * - error E
     - 16-bit I and Q
   * - partial sum
     - 19-bit I and Q, wrapping
   * - power estimate P
     - 32-bit unsigned

Overlap-save window
~~~~~~~~~~~~~~~~~~~

For block ``b`` and antenna ``a`` the window is the 64 samples ``x[i]``, ``i =
0..63``, made of the 32 samples of block ``b-1`` followed by the 32 of block
``b``. Samples of a block that the partition did not record (before its first
block, or before it was ready) read as zero.

FFT
~~~

The FFT is radix-2\ :sup:`2` decimation in frequency, three stage pairs of
sizes ``M = 64, 16, 4``. Each pair works on every run of ``M`` consecutive
values of the array ``y`` (first the window itself). For ``n = 0..M/4-1``, with
``q = M/4``:

::

    a0 = y[n], a1 = y[n+q], a2 = y[n+2q], a3 = y[n+3q]
    b0 = a0 + a2,  b1 = a1 + a3,  b2 = a0 - a2,  b3 = -j * (a1 - a3)
    y[n]      = (b0 + b1)
    y[n+q]    = twiddle(b0 - b1, n * 2, M)
    y[n+2q]   = twiddle(b2 + b3, n * 1, M)
    y[n+3q]   = twiddle(b2 - b3, n * 3, M)

``-j * (r + j i) = i - j r``. ``twiddle(z, e, M)`` multiplies by ``w = wr + j
wi`` with ``wr = round(16384 cos(2 pi e / M))`` and ``wi = -round(16384 sin(2
pi e / M))`` (round half away from zero) and keeps ``floor(re / 16384)`` and
``floor(im / 16384)``. The last pair (``M = 4``) has no twiddle. After the
three pairs, ``y[p]`` holds bin ``k = bitrev6(p)``, and

``X(a,k) = sat16(floor(y[bitrev6(k)] / 4))`` for I and Q alike.

Within the pipeline no value overflows: the widths grow by one bit a
butterfly, plus one for the twiddles.

Power normalization
~~~~~~~~~~~~~~~~~~~

Each partition keeps ``P(a,k)`` for its four antennas. In pass ``n``, at bin
``k`` and before any update of that bin, with ``X = X(a,k; n-2)``:

::

    P = max(floor_reg, P + floor((Xi^2 + Xq^2 - P) / 2^pwr_shift))

The step is a mantissa and a shift of ``1/P``. With ``e`` the position of the
highest set bit of ``P`` and ``m`` the four bits from that bit down (``m =
P >> (e-3)`` for ``e >= 3``, else ``P << (3-e)``), ``r = floor(256 / m)``,
from 17 to 32. ``P = 0`` gives ``r = 0``.

Filter and update
~~~~~~~~~~~~~~~~~

Pass ``n`` reads each tap word once. For user ``u`` and bin ``k`` the
partition's partial is

::

    Yi = wrap19(floor(sum over a of (Wi*Xi - Wq*Xq) / 2^15))
    Yq = wrap19(floor(sum over a of (Wi*Xq + Wq*Xi) / 2^15))

with ``W = W(u,a,k)`` as read and ``X = X(a,k; n)``. The node's local sum is
the wrapped sum of its partitions' partials. When the pair's update is allowed
(see :doc:`interface`), with ``E = E(u,k; n-2)``, ``X = X(a,k; n-2)`` and the
step of ``P(a,k)`` just computed:

::

    Gi = Ei*Xi + Eq*Xq
    Gq = Eq*Xi - Ei*Xq
    D  = floor(G * r / 2^(e + 5 + mu_shift))
    W  = sat16(W + D)

The write-back carries ``W`` unchanged when the update is not allowed. Blocks
are numbered from the node's first block, and ``X(a,k; n-2)`` for ``n < 2`` is
zero.

Schedule
--------

A tap word is 128 bits and holds the four antennas' taps of one pair ``j = 8k
+ u`` (antenna ``a`` in bits ``32a+31:32a`` as {I, Q}). Word ``j`` is in tap
memory ``j mod 2`` at address ``j / 2``. With ``C`` cycles a pair (4 at one
lane, 2 at two), pass ``n`` reads word ``j`` in cycle ``S + c + C*j`` for a
fixed ``c`` and writes it back ``L`` cycles later, with ``L = 2 (mod 4)``, so a
tap memory never sees a read and a write in one cycle. Host tap writes use the
free cycles. A host write to a word whose read has been issued and whose
write-back has not replaces the data of that write-back.

Passes follow each other with no gap at full rate: ``T(n) = F(n+1) + 512 +
start_delay``, so at one lane pass ``n+1`` reads its first word in the cycle
after pass ``n`` reads its last. The FFT of block ``n+1`` runs during pass
``n`` and writes the free ring slot. The four slots hold block ``n+1`` (being
written), ``n`` (filtered), ``n-1`` (waiting) and ``n-2`` (used for the
update).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - memory
     - macro
     - contents
   * - tap memory 0 and 1
     - fakeram_256x128
     - tap words of even and odd ``j``
   * - spectrum ring 0 and 1
     - fakeram_256x64
     - slot ``s`` is in ring ``s / 2``; word ``{s mod 2, a, k mod 32}`` holds
       ``{X(a, k+32), X(a, k)}`` for ``k < 32``
   * - sample buffer
     - fakeram_256x64
     - word ``{b mod 4, i / 2, a}`` holds samples ``2i+1`` and ``2i`` of
       block ``b`` and antenna ``a`` in bits 55:32 and 23:0
   * - power estimates
     - fakeram7_256x32
     - ``P(a,k)`` at ``{a, k}``
   * - error store 0 and 1
     - fakeram_256x64
     - the frame of parity ``q`` in store ``q``; word ``j / 2`` holds the
       errors of ``j`` and ``j+1`` in bits 31:0 and 63:32
