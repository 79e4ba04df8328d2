ocmulgee-sdfec specification
============================

ocmulgee-sdfec is one soft-decision iteration stage of an oblique turbo-product
decoder. It takes a stream of 16 value pairs a cycle at 1.0 GHz, runs a row
half-iteration and then a diagonal half-iteration on it, and sends the stream on
in the same format after a fixed latency of 1,093 cycles. Three stages form one
decoder lane. This document is the reference for the RTL, the Python model in
``model/`` and the testbench. It refines the architecture plan and corrects it
where noted. The ports are listed in the interface document.

Values and chunks
-----------------

Every value is 4-bit sign-magnitude. Bit 3 is the sign (1 for a hard 1, that is
a negative value) and bits 2:0 are the magnitude 0 to 7. The integer value is
``m`` for sign 0 and ``-m`` for sign 1. A value pair is a channel value ``ch``
and an extrinsic value ``ext``.

A chunk is 16 value pairs in one 128-bit word. Lane ``l`` occupies bits
``[8l+7:8l]``, with ``ch`` in ``[8l+7:8l+4]`` and ``ext`` in ``[8l+3:8l]``. A
value of 0 is always encoded with sign 0 when the stage produces it.

Code geometry
-------------

Blocks
~~~~~~

A block holds 2,048 values as 8 rows of 16 column chunks. It is sent row by row,
column chunk 0 first, so word ``k`` (0 to 127) of a block is row ``r = k / 16``,
column chunk ``c = k mod 16``. ``in_sob`` marks word 0.

Component code
~~~~~~~~~~~~~~

Rows and diagonals are codewords of the extended BCH(256,239) code. GF(2^8) is
built on the primitive polynomial ``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D), with
``a`` its root. A codeword has positions ``q`` = 0 to 255. Position ``q`` < 255
has the locator ``X(q) = a^((255 - q) mod 255)``, so ``X(0) = 1`` and
``X(1) = a^254``. Position 255 is the overall parity bit and has no locator
(``X(255) = 0``). A word ``h`` is a codeword when

- ``S1 = sum over q < 255 of h_q X(q) = 0``,
- ``S3 = sum over q < 255 of h_q X(q)^3 = 0``,
- ``par = h_0 xor ... xor h_255 = 0``.

The parity positions of a codeword are 239 to 255. The 239 information
positions are 0 to 238. We use the locator ``a^-q`` because a Horner
accumulation over chunks in transmission order gives it directly:
``S1 <- S1 a^16 + sum over e of h_(16j+e) a^(15-e)`` for chunk ``j``, and the
same with ``a^48`` and ``a^(3(15-e))`` for ``S3``; position 255 is left out of
both sums.

Row codewords
~~~~~~~~~~~~~

Row ``r`` of a block is one codeword. Column chunk ``c``, lane ``l`` is row
position ``q = 16c + l``. The row parity positions are therefore column chunk 14
lane 15 and all of column chunk 15.

Diagonal codewords
~~~~~~~~~~~~~~~~~~

Diagonal ``(n, d)``, ``d`` = 0 to 7, closes in block ``n``. It consists of 16
chunks, ``j`` = 0 (oldest) to 15:

.. list-table::
   :header-rows: 1

   * - ``j``
     - block
     - column chunk ``c_j``
     - row
     - rotation
   * - 0, 1
     - ``n - 6``
     - 14, 15
     - ``(d + o_j) mod 8``
     - ``j``
   * - 2 to 11
     - ``n - 6 + floor(j/2)``
     - ``14 - 2 floor(j/2) + (j mod 2)``
     - ``(d + o_j) mod 8``
     - ``j``
   * - 12 to 15
     - ``n``
     - 2, 3, 0, 1
     - ``(d + c_j) mod 8``
     - ``j``

The row offsets of the twelve older chunks are ``o_(2p) = 7 - p`` and
``o_(2p+1) = p`` for pair ``p`` = 0 to 5: (7, 0), (6, 1), (5, 2), (4, 3),
(3, 4), (2, 5). The oldest pair lies in rows ``d - 1`` and ``d``, as the
architecture plan states. The two chunks of a pair lie in different rows, and
the four closing chunks in four different rows, so a row and a diagonal share at
most one chunk. For each column chunk the map from ``d`` to the row is a
permutation, so every chunk of every block lies on exactly one diagonal.

Diagonal position ``q = 16j + e``. Engine lane ``e`` of chunk ``j`` is bank lane
``l = (e - j) mod 16``. The read rotator therefore gives the diagonal engine
``engine[e] = bank[(e - j) mod 16]``, and the write rotator returns
``bank[l] = engine[(l + j) mod 16]``.

The diagonal parity positions 239 to 255 lie in chunks 14 and 15: block ``n``
column chunk 0 bank lane 1 (row ``d``) and all of column chunk 1 (row
``d + 1``). The row parity lies in column chunks 14 and 15, which close no
diagonal, so the two kinds of parity never share a value.

Encoder
~~~~~~~

For each block ``n`` the encoder first places the 1,776 information bits (every
position that is neither row nor diagonal parity), then sets the diagonal parity
of ``(n, 0)`` to ``(n, 7)`` from blocks ``n - 6`` to ``n``, and last sets the
row parity of each row, which now covers the diagonal parity bits. The rate is
1,776/2,048. Blocks before the first block of a stream are all zeros. The model
solves the parity positions from the parity-check equations.

Half-iteration arithmetic
-------------------------

Both engines run the same algorithm on one codeword of 16 chunks. The row engine
uses ``alpha_row`` and ``beta_row`` and the diagonal engine ``alpha_diag`` and
``beta_diag``.

Reliability
~~~~~~~~~~~

For each position, ``R = ch + ext`` as integers, in the range -14 to 14. The
hard bit ``h`` is 1 for ``R < 0``, 0 for ``R > 0``, and the sign bit of ``ch``
for ``R = 0``. The reliability is ``|R|``, 0 to 14.

The LRP list holds the ``NLRP + 1`` positions with the least ``|R|``, ordered by
``(|R|, q)`` ascending, so ties go to the lower position. Entries ``lrp_0`` to
``lrp_(NLRP-1)`` are the flipped positions. The magnitude of the last entry,
``lrp_NLRP``, is ``r_next``. ``NLRP`` is a parameter, 3, 4 or 5, fixed at
synthesis; ``P = 2^NLRP`` patterns.

The syndromes ``S1``, ``S3`` and the overall parity ``par`` of the hard word are
formed as in the code definition.

Test patterns and hard decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pattern ``k`` (0 to ``P - 1``) flips ``lrp_i`` for every bit ``i`` set in
``k``. Its syndromes are ``S1_k = S1 + sum of X(lrp_i)``,
``S3_k = S3 + sum of X(lrp_i)^3`` and ``par_k = par xor popcount(k) mod 2``.

The hard decoder maps ``(S1_k, S3_k, par_k)`` to a valid flag and an error set
``E_k`` of at most two positions:

.. list-table::
   :header-rows: 1

   * - case
     - valid
     - ``E_k``
   * - ``S1 = 0``, ``S3 = 0``, ``par = 0``
     - 1
     - empty
   * - ``S1 = 0``, ``S3 = 0``, ``par = 1``
     - 1
     - {255}
   * - ``S1 = 0``, ``S3 != 0``
     - 0
     -
   * - ``S1 != 0``, ``S3 = S1^3``, ``par = 1``
     - 1
     - {``q1``}, ``X(q1) = S1``
   * - ``S1 != 0``, ``S3 = S1^3``, ``par = 0``
     - 1
     - {``q1``, 255}
   * - ``S1 != 0``, ``S3 != S1^3``, ``Tr(K) = 1``
     - 0
     -
   * - ``S1 != 0``, ``S3 != S1^3``, ``Tr(K) = 0``, ``par = 0``
     - 1
     - {``q1``, ``q2``}, ``X(q1) = S1 y``, ``X(q2) = S1 (y + 1)``
   * - same, ``par = 1``
     - 0
     -

Here ``K = 1 + S3 / S1^3``, ``Tr`` is the trace over GF(2), and ``y`` is either
root of ``y^2 + y = K``. A position is found from its locator as
``q = (255 - log_a X) mod 255``. No Chien search is used.

Candidates and metric
~~~~~~~~~~~~~~~~~~~~~

Candidate ``k`` is the hard word with the flip set
``F_k = {lrp_i : bit i of k} xor E_k`` (symmetric difference). Its metric is
``M_k = sum over q in F_k of t(q)``, with ``t(q) = |R_q|`` when ``q`` is one of
``lrp_0`` to ``lrp_NLRP`` and ``t(q) = r_next`` otherwise. This is the
approximation that the architecture plan chose so that no per-position ``|R|``
store is read. ``M_k`` is at most ``(NLRP + 2) 14`` and fits 7 bits.

The decision ``D`` is the valid candidate with the least ``M_k``, the lowest
``k`` among equals. When no candidate is valid the codeword has failed: every
position gets ``ext = 0``, and the status bit ``decode_fail`` is set.

New extrinsic value
~~~~~~~~~~~~~~~~~~~

For position ``q`` let ``f_k(q) = 1`` when ``q`` is in ``F_k``. The decision
bit is ``b_q = h_q xor f_D(q)``, and ``d_q`` is +1 for ``b_q = 0`` and -1 for
``b_q = 1``. The competitors of ``q`` are the valid candidates with
``f_k(q) != f_D(q)``.

- With no competitor, ``ext_q = beta d_q``.
- Otherwise ``M_c`` is the least metric among the competitors and
  ``delta = M_c - M_D + t(q)`` when ``f_D(q) = 1``, or
  ``delta = M_c - M_D - t(q)`` when ``f_D(q) = 0``. Then
  ``ext_q = d_q round(alpha delta / 16)``.

``delta`` is the difference of the two metrics with position ``q``'s own term
left out of both. With exact metrics this equals the plan's
``d_q (M_c - M_D) - R_q``. With the approximate metric the plan's form
subtracts the full ``|R_q|`` where the metric only counted ``r_next``, and gives
a correct, reliable bit an extrinsic value of the wrong sign (design review,
case A1), so the form above replaces it. Because ``M_c`` is never less than ``M_D``,
``delta`` lies in -14 to 112.

``round`` is to nearest with ties away from zero:
``round(v / 16) = sign(v) floor((|v| + 8) / 16)``. The result is saturated to
-7 to 7 and encoded in sign-magnitude with sign 0 for zero. ``alpha`` is 0 to 16
sixteenths; a ring write of 17 to 31 is stored as 16. ``beta`` is 0 to 7.

Worked example (design review R5): ``M_D = 0``, ``M_c = 6``, ``q`` not in
``F_D`` with ``t(q) = 5``, ``alpha = 8``: ``delta = 1``, ``ext = d_q 1``.

Output of a half-iteration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine passes ``ch`` through unchanged and replaces ``ext`` with the new
value. The row engine writes ``(ch, ext_row)`` into the banks. The diagonal
engine reads those pairs and writes ``(ch, ext_diag)`` back. The stage output
carries ``(ch, ext_diag)``. Each value gets exactly one row and one diagonal
update a stage.

Engine
------

Both engines are instances of ``sdfec_engine`` with identical timing. Engine
cycle 0 is the cycle in which the engine's input register holds chunk 0 of a
codeword; chunk ``j`` is there in engine cycle ``j``. The engine's output
register holds the new chunk ``j`` in engine cycle ``E + j``, with ``E = 64``.
Codewords may follow each other with no gap or any gap; chunks of one codeword
are always consecutive.

The engine is built from four units with these fixed points:

.. list-table::
   :header-rows: 1

   * - point
     - engine cycle
   * - chunk ``j`` in the input register
     - ``j``
   * - codeword summary (LRP list, ``S1``, ``S3``, ``par``) from the reliability unit
     - 24
   * - candidate slot ``s`` (0 to 15) from the test-pattern unit
     - ``40 + s``
   * - new chunk ``j`` in the output register
     - ``64 + j``

The test-pattern unit feeds ``ND`` hard decoders, one pattern a cycle each:
``ND = 1`` for ``NLRP`` 3 and 4 and ``ND = 2`` for ``NLRP`` 5. Slot ``s`` of
decoder ``i`` carries pattern ``k = 16 i + s``. For ``NLRP = 3`` slots 8 to 15
carry no valid candidate. A new codeword summary can arrive every 16 cycles, so
the selection unit holds two candidate tables.

The in-flight store keeps each input chunk from its arrival to its output in
two fakeregfile_64x64 macros (lanes 0 to 7 and lanes 8 to 15). A chunk stays
about 60 cycles, under the 64 words of the store.

Bank array and schedule
-----------------------

Storage
~~~~~~~

Four fakeram_256x128 banks hold eight block slots of 128 chunks. Chunk
``(slot, r, c)`` is in bank ``c mod 4`` at word ``32 slot + 4 r + floor(c/4)``.
A block is given the next slot at its ``in_sob``: the slot counter runs on
across streams and is never reset except by ``rst_n``. The architecture plan's
slot = block index mod 8 with the index restarting at each stream let a new
stream overwrite old blocks still waiting for output (design review, case A2).
When an abort drops block ``n`` while it is received (Malformed input and
abort), the counter steps back and the next block takes the dropped block's
slot. That block starts after ``a``, so each of its row writes still follows
the output read of the slot's last occupant, block ``n - 8``. The slot after it
could not serve: it holds block ``n - 7``, which back-to-back traffic reads for
output up to ``a + 320``, after the first row writes of a block that starts
inside block ``n``'s 128 cycles.

Access streams
~~~~~~~~~~~~~~

Four access streams use the banks. Times are port cycles relative to ``a``, the
cycle in which block ``n``'s word 0 is on ``in_data``. "At cycle t" means the
bank's address register holds the access in cycle ``t`` and the macro samples it
at the end of ``t``.

.. list-table::
   :header-rows: 1

   * - stream
     - access
     - cycle
     - bank
   * - ``W_r``
     - row write of word ``k``
     - ``a + W + k``
     - ``k mod 4``
   * - ``R_d``
     - diagonal ``(n, d)`` read of chunk ``j``
     - ``a + W + S + 16 d + j``
     - ``(j + 2) mod 4``
   * - ``W_d``
     - write-back of that chunk
     - ``a + W + S + D + 16 d + j``
     - ``(j + 2) mod 4``
   * - ``R_o``
     - output read of word ``k``
     - ``a + W + Lb + k``
     - ``k mod 4``

The constants follow from the pipeline:

- ``W = 67``: input register (1), engine input register (1), engine (``E``),
  bank write-data register (1).
- ``S = 39``: the least start offset that reads each closing chunk after its
  row write. Chunk 13 of diagonal ``(n, d)``, column chunk 3 in row ``d + 3``,
  is written at ``16 d + 51`` and read at ``16 d + 52`` (offsets from
  ``a + W``). ``S`` must also be 1 or 3 modulo 4 so that ``R_d`` and ``W_d``
  avoid the bank of ``W_r``.
- ``D = 70``: bank read to the read register (2), bank select and rotator
  register (1), engine input register (1), engine (``E``), write rotator
  register (1), bank write-data register (1).
- ``Lb = 1022``: the largest value under 1,024 (slot reuse by block ``n + 8``)
  that is 2 modulo 4.
- ``P = 4``: output read to the read register (2), bank select register (1),
  output register (1).

With ``u = (t - a - W) mod 4``, the four streams use banks ``u``, ``u + 3``,
``u + 1`` and ``u + 2`` (mod 4) in cycle ``t``, so each bank serves exactly
one stream a cycle as long as every block starts at the same phase modulo 4.

The diagonal engine runs back to back over back-to-back blocks: diagonals
``(n, 0)`` to ``(n, 7)`` occupy 128 cycles from ``a + W + S``, and the last
three run during the next block's first rows.

Known zeros
~~~~~~~~~~~

A diagonal chunk whose block lies before the first block of its stream reads as
a strong zero, ``ch = +7`` and ``ext = +7`` in every lane (0x77), whatever the
slot holds, and its write-back is dropped. This is decided from the number of
blocks since the stream's start (0 to 6), never from slot contents.

Latency
~~~~~~~

The latency is ``L = W + Lb + P = 1,093`` cycles from a block's word 0 on
``in_data`` to its word 0 on ``out_data``. ``out_valid`` and ``out_sob`` are
``in_valid`` and ``in_sob`` delayed by exactly ``L`` for every block that an
abort neither drops nor cancels (see below). ``out_data`` is zero in every
cycle in which ``out_valid`` is low.

Gaps and tolerance
~~~~~~~~~~~~~~~~~~

A gap is the number of cycles between the last word of one block and word 0 of
the next. Gaps are multiples of 4 cycles, which keeps the bank phase.

Block ``m``'s column chunk 14 in row ``r`` (``r`` < 7) is written back by
diagonal ``(m + 6, r + 1)`` at ``a_(m+6) + W + S + D + 16 (r + 1)`` and read for
output at ``a_m + W + Lb + 16 r + 14``. With ``G`` the sum of the six gaps after
block ``m``, the write-back is in time when ``768 + G + 192 < 1,103``, that is
``G <= 142``. This is the gap tolerance: 142 cycles over any six consecutive
gaps, against about 50 for the 6% gap allowance at 15.04 Gb/s (design review
R2). No other chunk is tighter.

Late chunks
~~~~~~~~~~~

When a chunk's diagonal write-back has not taken place by its output read, the
chunk is sent with ``ext = 0`` in every lane (``ch`` unchanged), and the status
bit ``late_chunk`` is set. The write-back of block ``m``'s column chunk ``c``
(4 to 15) in row ``r`` comes from block ``m + p`` with ``p = floor(c/2) - 1``,
chunk ``j = 2 (7 - floor(c/2)) + (c mod 2)``, diagonal
``d = (r - o_j) mod 8``. It is in time when block ``m + p`` belongs to the same
stream and ``a_(m+p) + W + S + D + 16 d + j < a_m + W + Lb + 16 r + c``.
Column chunks 0 to 3 close their diagonals in block ``m`` itself and are always
in time. Without this rule the bank word would go out as ``(ch, ext_row)`` and
the next stage would add the row engine's own extrinsic value to the same row
again (design review, case A4).

Streams
-------

Stream start and continuation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream is a run of blocks whose diagonals reach into each other. The first
``in_sob`` after reset, after a stream end or after an abort starts a new
stream; its phase is its word 0's cycle modulo 4. A block continues the stream
when its ``in_sob`` comes after a gap of 0 to 142 cycles that is a multiple of
4.

Stream end
~~~~~~~~~~

When no ``in_sob`` arrives within 142 cycles after a block's last word, the
stream has ended and ``stream_end`` is set. The blocks already received drain
normally, at latency ``L``, with the late-chunk rule. The next ``in_sob`` starts
a new stream. A normal end of traffic is a stream end. An abort and a cleared
``park`` also end the stream, without setting ``stream_end``.

Malformed input and abort
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the following, seen at the port in cycle ``t``, aborts the stream:

.. list-table::
   :header-rows: 1

   * - event
     - status bit
     - blocks given up
     - what follows
   * - ``in_valid`` low inside a block (words 1 to 127 not consecutive), ``park``
       set inside a block included
     - ``bad_valid``
     - the block being received
     - the stage waits for the next ``in_sob``
   * - ``in_sob`` inside a block at the block's phase
     - ``bad_sob``
     - the block being received
     - the ``in_sob`` starts a new stream at ``t``
   * - ``in_sob`` inside a block at another phase
     - ``bad_sob`` alone
     - every pending block
     - the ``in_sob`` starts a new stream at ``t``
   * - a valid word without ``in_sob`` outside a block
     - ``bad_sob``
     - none
     - words are ignored until the next ``in_sob``
   * - ``in_sob`` at a phase other than that of the newest pending block
     - ``bad_phase``
     - every pending block
     - the ``in_sob`` starts a new stream at ``t``

An abort that keeps the bank phase drops only the block being received, if
there is one, and none of that block's words is sent. The blocks received whole
drain normally, at latency ``L``, with the late-chunk rule, as at a stream end.
A stage therefore never cuts a block short on its output for such an abort, and
the next stage of the lane receives every block that this one sent whole. For
example, when ``in_valid`` is low at word 57 of block 20 of a back-to-back
stream and block 21 follows at its usual cycle, the output holds blocks 0 to 19
and 21 onwards, with a gap of 128 cycles in place of block 20.

An abort on a phase change cancels every pending block, including the blocks
of an earlier stream that is still draining, because the new stream's accesses
would meet theirs on the single-port banks. No word of a cancelled block is
sent from port cycle ``t + 6`` on, so ``out_valid`` stays low for the rest of
the block being sent.

No bank access of a dropped or cancelled block takes place from cycle
``t + 2``. Its rows completed before ``t`` are still decoded, and its diagonals
whose last chunk was read by ``t + 1`` are still decoded (either can set
``decode_fail``), but their results are not sent. A block is pending from its
``in_sob`` until its last output word. The blocks pending at an abort in cycle
``t``, dropped and cancelled ones included, count as pending for the phase rule
up to port cycle ``t + 5``. The newest pending block is the one whose
``in_sob`` came last, so after an ``in_sob`` inside a block at another phase the
rule reads the new block's phase, not that of the blocks that it cancelled. An
``in_sob`` at a new phase with no block pending starts a new stream without an
abort.

The architecture plan resynchronized at the next ``in_sob`` without saying which
access gives way; after a gap that is not a multiple of 4, old output reads and
new write-backs would need the same single-port bank in the same cycles (design
review, case A3). The cancel on a phase change makes this exception to the
fixed-latency rule explicit: the cancelled words are never sent. Releases 1.0
to 1.2 cancel every pending block at every abort, so a stage that cuts a block
short makes the next stage give up the blocks that it holds whole (design
review, case D1).

Status
~~~~~~

Status bits are sticky in the core clock domain and are read and cleared over
the ring.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - ``bad_valid``
     - ``in_valid`` low inside a block
   * - 1
     - ``bad_sob``
     - ``in_sob`` out of place
   * - 2
     - ``bad_phase``
     - ``in_sob`` outside a block at a phase other than that of the newest
       pending block
   * - 3
     - ``stream_end``
     - no ``in_sob`` within 142 cycles after a block's last word, unless an
       abort or a cleared ``park`` ended the stream first
   * - 4
     - ``late_chunk``
     - a chunk sent with ``ext = 0`` under the late-chunk rule
   * - 5
     - ``decode_fail``
     - a codeword of either engine with no valid candidate
   * - 6
     - ``busy``
     - not sticky: a block is pending, an engine holds data, or a valid word
       arrived at the port within the last 65 cycles while not parked
   * - 7
     - ``parked_input`` (new in 1.1)
     - ``in_valid`` high while ``park`` is in force

``parked_input`` is new in release 1.1. It is set when ``in_valid`` is high at
the port in a cycle in which ``park`` is in force and the core is out of reset.
The word is still dropped. Reset and a ring ``clear`` clear it as they clear
bits 0 to 5. Release 1.0 has no such bit and reads bit 7 as 0 (reserved).

Reset
-----

``rst_n`` is active low, asserted asynchronously and released through one
two-flop synchronizer for each clock domain. In ``test_mode`` the synchronizers
are bypassed and ``rst_n`` drives the resets directly. Every control register
resets synchronously. Data registers (the input data register, the bank
address, write-data and read registers, the rotator registers and the bank
select register) have no reset, because each is written before it is read;
the read registers cannot have one, since nothing may sit between a bank's
``rd_out`` and its read register. The stage has one reset for both domains, so neither
domain is ever reset alone.

``rst_n`` must stay low for at least 3 ``ring_clk`` cycles (60 ns), which is
also at least 60 ``clk`` cycles. The core needs at least 4 ``clk`` edges with
its synchronized reset asserted: one to set the clock-gate enable flops to 1,
one for the gates to open, and two for the deepest reset-qualified pipeline
controls. The ring needs 3 ``ring_clk`` edges for its shift register, its
synchronizers and its toggles.

While its domain is in reset the stage accepts no transfer: ``in_valid`` and
``in_sob`` are ignored, and ``ring_shift`` and ``ring_upd`` have no effect.
``out_valid``, ``out_sob`` and ``out_data`` are 0 from the first core clock edge
in reset. ``ring_so`` is 0 from the first ring clock edge in reset. The first
cycle after each reset ends may carry a transfer. Reset clears the status
(``parked_input`` included, new in 1.1), the slot counter, all pending blocks
and sets the configuration to its reset values; the bank contents are left as
they are and never read as data by a new stream.

Configuration ring
------------------

The ring is a 32-bit shift register ``SR`` in the ``ring_clk`` domain, one in
each stage of a daisy chain. On each rising edge of ``ring_clk``:

- with ``ring_shift`` high, ``SR <= {ring_si, SR[31:1]}``;
- with ``ring_shift`` low and ``ring_upd`` high, an update starts;
- ``ring_so`` is loaded from ``SR[0]``, so it lags ``SR[0]`` by one edge and a
  stage adds 33 bits to the chain.

A frame is sent least significant bit first, so after 32 shifts its bit 0 is in
``SR[0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 4:0
     - ``alpha_row``, sixteenths, 0 to 16
     - 8
   * - 7:5
     - ``beta_row``
     - 3
   * - 12:8
     - ``alpha_diag``
     - 8
   * - 15:13
     - ``beta_diag``
     - 3
   * - 16
     - ``park``
     - 0
   * - 17
     - ``write``: load bits 16:0 at the update
     - 0
   * - 18
     - ``clear``: clear the status after capturing it
     - 0
   * - 23:19
     - reserved, written 0, read 0
     - 0
   * - 31:24
     - status, read only; bit 31 is ``parked_input`` (new in 1.1, 0 in 1.0)
     - 0

``SR`` resets to 0; the column gives the configuration's reset values.

An update copies bits 18:0 to a ring-domain shadow register and toggles the
request flag. The core synchronizes the request with two flops; on its change
the core loads the configuration from the shadow if ``write`` is set, captures
its status byte into a holding register, clears the status if ``clear`` is set,
and toggles the acknowledge flag. An event in the core cycle of a clear is kept
for the next capture. The ring synchronizes the acknowledge with two
flops; on its change ``SR`` is loaded with the status byte in bits 31:24, the
configuration in force in bits 16:0 and zeros in bits 23:17. The host waits at
least 8 ``ring_clk`` cycles after ``ring_upd`` before it shifts again or sends
another update. Both crossings carry data that is held stable from before the
toggle until after its acknowledge. ``ring_clk`` may stop at any time outside
reset; a ring transaction resumes when it runs again.

The configuration should change only between streams while no block is
pending; a change during a stream takes effect in the cycle the core loads it,
and the codewords in flight then mix old and new values.

``park`` holds the stage idle: while it is set, ``in_valid`` and ``in_sob`` are
taken as low. Parking during a block is a ``bad_valid`` abort. Clearing
``park`` ends the stream; ``stream_end`` is set only by the 142-cycle rule. The
next ``in_sob`` starts a new stream. A valid word that arrives
while ``park`` is in force sets ``parked_input`` (new in 1.1).

Clock gating and idle
---------------------

Four root clock gates, built from the kit's ICG cell, feed the row engine, the
diagonal engine, the bank datapath (banks and their registers) and the output
path. The gates stand together beside the ``clk`` pin, at the root of the
tree, and each gate's enable comes directly from a flop in the row above it. The flop is
loaded one cycle ahead of the first clock edge it must pass, from lane state:
``in_valid`` at the port, a pending block, or an engine countdown. The enable
flops reset to 1, so every gated register sees the synchronous reset (design
review R4). The test enable of each gate is ``scan_en`` or ``test_mode``.

The stage is idle when ``in_valid`` is low, no block is pending and both
engines are empty. All four gates are then closed, and only the input and
output registers, the stream control, the ring and the clock tree's root are
clocked. The input data register stays on the free clock because no gate enable
can know of word 0 a cycle ahead, and the output register because the outputs
must be 0 from the first clock edge in reset; both load only when needed. A
parked stage is idle.

Scan
----

Every register is on one of 8 scan chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, stitched by the flow. A chain holds one clock domain; the
ring domain has a chain of its own. In the RTL the scan outputs are tied low.
``scan_en`` selects shift, and ``test_mode`` bypasses the reset synchronizers
and forces the clock gates open.

Size
----

The architecture plan estimates about 50,000 placed standard cells. That
estimate is corrected here from the first synthesis count of the full design
(NLRP 3): about 61,000 synthesized cells, of which the two
selection units are about 26,000. Each engine's selection unit keeps a
candidate list and the extrinsic arithmetic of all 16 lanes, which the plan
did not size. NLRP 3 is the smallest accepted value and gives the smallest
design; no function is cut or padded to reach a cell count. After layout the
block holds about 61,000 placed cells with the clock tree, the hold buffers
and the port buffers; the README gives the count of the latest run by kind.

Test plan
---------

Each case below is run by the testbench, by the model's own tests, by the ring
reset test, by the row-write test, by the phase-rule test or by the unit bench of the
reliability unit. The bench cases are those of the current release's vectors.

.. list-table::
   :header-rows: 1

   * - case
     - where
   * - back-to-back noisy blocks, bit-exact, latency and throughput figures
     - bench ``workload``
   * - gaps of 8 and 12 cycles at 94% input duty (R2)
     - bench ``gaps``
   * - a gap past the tolerance, a stream end with late chunks (A4)
     - bench ``stream_end``
   * - a new stream over stale slots (R3), a restart while old blocks drain (A2)
     - bench ``restart``
   * - valid low inside a block, a gap not a multiple of 4 (A3), ``in_sob`` out of place;
       the ``t + 5`` window after a drop and the last diagonal decoded
     - bench ``malformed``
   * - drops with whole blocks pending, of a stream's first block, back to back and
       before an ``in_sob`` at once; the output of a release 1.1 stage after each kind
       of abort, a reset and a park there, whose whole blocks must all come out (D1)
     - bench ``keep_whole``
   * - three chained stages after each kind of abort, a reset or a park at stage 1 (D1)
     - model tests
   * - every row write of the bench runs at its place in the bank schedule, none of a
       dropped or cancelled block from ``t + 2``, and the next block in a dropped
       block's slot
     - row-write test
   * - an ``in_sob`` inside a block at another phase, then a drop, then an ``in_sob``
       3 to 10 cycles later: a phase abort only at a phase other than the new block's,
       up to ``t + 5`` of the drop
     - phase-rule test, model tests
   * - ring writes and reads, a configuration change between streams
     - bench ``ring``
   * - magnitudes all 7 and all 0, ``alpha`` 0 and 16
     - bench ``saturation``
   * - a parked lane resumed
     - bench ``park``
   * - reset in mid-traffic, a transfer in the first cycle after reset, a reset at 70
       offsets after a ring update
     - bench ``reset``
   * - a reset of 60 ns from each ``clk`` cycle of a ring update's round trip (64 runs,
       from 0.25 ns before the update edge to 62.75 ns after it), against the model's
       rule for where the update lands
     - ring reset test
   * - the schedule over back-to-back and gapped streams (R1)
     - model schedule check
   * - the arithmetic, R5 and A1 among the cases
     - model unit cases
   * - ties and clusters in one chunk at NLRP 3, 4 and 5 (R6)
     - unit bench of the reliability unit
