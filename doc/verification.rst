ocmulgee-sdfec verification
===========================

The stage is verified against the Python model in ``model/``, which follows the
specification bit for bit. The model writes the stimulus and the expected
output of each testbench run into ``tests/cases/``, and the testbench drives
the first and compares every cycle of the second.

Vector files
------------

``tests/cases/NAME.stim`` holds one line for each event, in order:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``# text``
     - comment
   * - ``I v s DATA``
     - one ``clk`` cycle: ``in_valid = v``, ``in_sob = s``, ``in_data`` = 32 hex digits
   * - ``W ar br ad bd pk cl``
     - start a ring frame with ``write = 1`` and these field values (decimal)
   * - ``R SS``
     - start a ring frame with ``write = 0`` and ``clear = 1``; the captured status bits 5:0 must equal those of the hex byte ``SS``
   * - ``X n``
     - drive ``rst_n`` low for ``n`` cycles from the next ``I`` line on

The ``I`` lines are numbered from 0, and line ``n`` is driven in testbench cycle
``n``. A ``W`` or ``R`` line starts its ring frame in the cycle of the next
``I`` line and runs beside the stream. The generator places ``W`` and ``R``
only where no block is pending and no status event can happen in the next
2,000 cycles, so the outcome does not depend on the ring's crossing delay.

``X n`` holds ``rst_n`` low during ``I`` lines ``i`` to ``i + n - 1``, where
``i`` is the next ``I`` line, and ``n`` is at least 60. The core takes input
again from line ``i + n + 2``, after its synchronizer, and every output is 0
from line ``i + 1``. Reset clears the status and sets the configuration to its
reset values.

``tests/cases/NAME.expect`` holds one line ``n s DATA`` for each cycle ``n`` in
which ``out_valid`` is high, with ``out_sob = s``. In every other cycle
``out_valid``, ``out_sob`` and ``out_data`` must be 0.

Each generated file starts with a comment that names its generator,
``model/gen_vectors.py``. The files are committed with the generator and are
never edited by hand.

Release 1.1 vectors
-------------------

Release 1.1 adds the status bit ``parked_input`` (specification, Status). Its
vectors are in ``tests/cases/v1_1/``, written by ``python3
model/gen_vectors.py --version 1.1``. ``--check --version 1.1`` regenerates
them and compares every file byte for byte, as ``--check`` does for the 1.0
files in ``tests/cases/``, which stay as they are. The 1.1 testbench runs the
same 11 runs with ``+cases=tests/cases/v1_1``.

The 1.1 files differ from the 1.0 files as follows:

- An ``R SS`` line gives the captured status bits 7 and 5:0.
- A ``W`` line has a seventh field, ``W ar br ad bd pk cl SS``: the captured
  status bits 7 and 5:0 of the write's reply, compared as for an ``R`` line.
  The 1.0 testbench expects 0 in bit 31 of every write reply, which a write
  after a parked word no longer gives.
- The ``park`` and ``reset`` cases are extended. The other eight cases have the
  stimulus and expected output of 1.0.

The ``park`` run sets ``park`` and then checks these cases, each in bit 31 of a
ring reply:

.. list-table::
   :header-rows: 1

   * - stimulus
     - ring replies
   * - while parked, ``in_sob`` high and ``in_valid`` low for 64 cycles, with data
     - the next read gives 00
   * - while parked, one valid word in the core cycle in which the next read's
       clear acts
     - that read gives 00, the read after it 80
   * - while parked, one valid word in the cycle before a read's clear
     - that read gives 80, the read after it 00
   * - while parked, a block of 128 words, then a write that clears ``park``
       with ``clear``
     - the write gives 80
   * - a valid word with ``in_sob`` in the core cycle in which that write is
       loaded, where ``park`` is still in force
     - the next write gives 80
   * - a write that sets ``park`` with ``clear``, then one valid word in the
       cycle after its load, the first with ``park`` in force
     - the next write gives 80
   * - a write that clears ``park`` with ``clear``, then a new stream of 2
       blocks whose ``in_sob`` is in the cycle after its load, the first without
       ``park``
     - the final read gives 38, without bit 7 and without ``bad_sob``

The last three cases hold the bit to the edges of ``park``: it is in force from
the cycle after the core loads a write that sets it up to and including the
cycle in which the core loads the write that clears it. A core whose bit
followed ``park`` one cycle late or one cycle early fails the run.

Both ``reset`` runs (``+seed`` 1 and 2) set ``park``, send one valid word and
clear ``park`` with the write of 4, 1, 12, 6, whose reply gives 80 and leaves
the bit set. The final read after the reset of 60 cycles gives 18, without
bit 7.

Update cycle
~~~~~~~~~~~~

The two words beside a clear and the three at the edges of ``park`` are the
only stimulus in the vectors whose outcome depends on the ring's crossing
delay. The generator places them from the testbench's clocks at ``+seed=1``
and 1.0 ns, the ``park`` run's settings (``model/sdfec/bench_clocks.py``):

- ``clk`` rises at ``m + 0.5`` ns and ``ring_clk`` at ``4.25 + 20k`` ns.
  Stimulus line ``n`` is driven from the falling ``clk`` edge at ``n + 104``
  ns, and a ring line before it queues its frame at that edge.
- The ring host raises ``ring_shift`` at the next falling ``ring_clk`` edge,
  shifts 32 bits, raises ``ring_upd`` at the falling edge after them, and the
  rising edge 10 ns later toggles the request.
- The core's two-flop synchronizer takes the toggle at the next ``clk`` edge,
  which starts cycle ``c``. The change is seen in cycle ``c + 1``. The capture
  holds the events before ``c + 1``, and the clear and the write's load act at
  the edge that ends ``c + 1``.

For the read on line 2,000 the frame starts at 2,114.25 ns, the request
toggles at 2,784.25 ns, ``c`` is 2,681 and the update acts in cycle 2,682.
The reads on lines 2,000 and 6,000 act in cycles 2,682 and 6,682, and the
valid words are in cycles 2,682 and 6,681. A core that acted one cycle later
would capture the word of cycle 2,682 in its own read, and one that acted one
cycle earlier would miss the word of cycle 6,681; either fails the run.

The writes on lines 10,144, 12,144 and 14,144 are loaded in cycles 10,822,
12,822 and 14,822. The word with ``in_sob`` after the first is in cycle
10,822, the valid word after the second in cycle 12,823, and the first block
after the third starts in cycle 14,823. A change of the testbench's clocks,
its ring host or the synchronizer moves all of these cycles, and the 1.1
vectors must then be regenerated.

The model's tests cover the bit at unit level: set by one valid word, not set
with ``in_valid`` low or without ``park``, the cycles around a clear and
around both edges of ``park``, the clear by a read, by a write with ``clear``
and by reset, and the same output as 1.0 with ``version="1.0"``.

Release 1.3 vectors
-------------------

Release 1.3 changes what an abort gives up (Reference model, Release 1.3).
An abort that keeps the bank phase drops only the block cut short, and the blocks
received whole drain as at a stream end. In releases 1.0 to 1.2 every abort
cancels every pending block, so the cut at one stage makes the next stage abort
in turn, and a lane of three stages loses most of its pending blocks. The 1.3 vectors are in ``tests/cases/v1_3/``, written by ``python3
model/gen_vectors.py --version 1.3`` and compared byte for byte by ``--check
--version 1.3``. Nine of the ten 1.1 cases are kept as they are.

``malformed`` keeps the 1.1 stimulus, whose expected output grows from 314 to
526 words because its aborts now let whole blocks out. Four parts follow it, at
the edges of a drop. With nothing else pending, a drop at these edges changes only
the status, so each part ends with a ring read of its own:

.. list-table::
   :header-rows: 1

   * - part
     - ring read
   * - the 1.1 case
     - 1f
   * - a lone block with ``in_valid`` low at word 40 (cycle t), then an
       ``in_sob`` at a new phase in t + 5
     - 1d, with ``bad_phase``
   * - the same with the ``in_sob`` in t + 6
     - 19, without ``bad_phase``
   * - a lone block with ``in_valid`` low at word 119, so that diagonal (n, 0)
       would read its last chunk in t + 2. The block is one of a longer stream,
       sent alone, so the diagonal reads known zeros in place of its history and
       fails.
     - 01, the diagonal not decoded
   * - the same block with ``in_valid`` low at word 120, last read in t + 1
     - 21, the diagonal decoded, with ``decode_fail``

One case is new, ``keep_whole``, run as ``+test=keep_whole
+cases=tests/cases/v1_3``. Sign-off takes at most 12 bench runs, so the case
holds two parts in one run of 21,131 stimulus lines:

.. list-table::
   :header-rows: 1

   * - part
     - stimulus
     - checked
   * - random, from line 0
     - A lone block dropped, then an ``in_sob`` at a new phase 6 to 9 cycles
       later, whose block is dropped too and followed by an ``in_sob`` at a new
       phase 1 to 5 cycles later. Then 13 seeded scenes at 9.0 dB: ``in_valid``
       low inside a block, ``in_sob`` inside a block at the stream's phase and at
       another, valid words without ``in_sob``, gaps off the phase and stream
       ends.
     - 18 drops, 15 of them with whole blocks pending, 6 of a stream's first
       block, 6 followed within 4 cycles by an ``in_sob`` at the same phase and 3
       back to back. A phase abort within ``t + 5`` of a drop with only the
       dropped block pending, and a new stream at a new phase after ``t + 5``
       without one.
   * - upstream, from line 3,326
     - The output of a 1.1 stage (5.0 dB at its input) after six events there,
       148 idle cycles apart: ``in_valid`` low at block 20 word 57 of 30 blocks
       with the rest of the block sent without ``in_sob``, ``in_sob`` inside
       block 12 at word 80, a valid word without ``in_sob`` after block 11, a gap
       of 79 after block 11, a reset of 60 cycles from block 12 word 7, and
       ``park`` set at block 12 word 40.
     - All 47 whole blocks that arrive leave the stage whole, 1,093 cycles later.
       A 1.1 stage sends 10 of them.

The generator counts the drop cases in the 1.3 model's run and stops when one is
missing, and it checks that every whole block of the upstream part comes out.
The 1.3 RTL passes the run. The 1.2 RTL fails it at cycle 3,446, where the first
whole block kept after a drop should start, and passes the same stimulus against
the 1.1 model's output, so the case tells the two functions apart.

The model's tests (``model/tests/test_keep_whole.py``) chain three stages for
each event at stage 1. Stage k + 1 takes stage k's output alone, so a reset or a
park acts on stage 1 only. With 30 blocks at 5.0 dB into stage 1 and word 0 of
block b at a + 128 b, the whole blocks sent by stages 1, 2 and 3 are:

.. list-table::
   :header-rows: 1

   * - event at stage 1
     - 1.1
     - 1.3
   * - ``in_valid`` low only at a + 2,617 (block 20, word 57), words 58 to 127
       without ``in_sob``, block 21 at a + 2,688
     - 20, 12, 9
     - 29, 29, 29
   * - ``in_sob`` inside block 20 at word 80, blocks 21 to 29 from there
     - 21, 12, 9
     - 29, 29, 29
   * - 12 blocks, 723 idle cycles, a valid word without ``in_sob``, 1,600 idle
       cycles, 8 blocks
     - 17, 8, 8
     - 20, 20, 20
   * - 20 blocks, a gap of 79, 10 blocks at a new phase
     - 22, 13, 10
     - 22, 22, 22
   * - 21 blocks, a reset of 60 cycles from block 20 word 7, while block 11 is
       sent
     - 11, 3, 0
     - 11, 11, 11
   * - the same reset from block 20 word 68, where block 11's output ends
     - 12, 12, 12
     - 12, 12, 12
   * - ``park`` set at block 20 word 40, cleared 200 cycles after the block,
       blocks 21 to 29
     - 20, 12, 9
     - 29, 29, 29

At 1.3 every block that stage 1 sends whole leaves stage 3 whole, 2,186 cycles
later. The same file tests the rule itself: a dropped block sends no word and the
next block takes its place, the whole blocks' words equal those of a stream end
for each abort that keeps the phase, an ``in_sob`` at another phase after a gap
or inside a block cancels as in 1.1, the abort status bits equal 1.1's, an
``in_sob`` at a new phase 1 to 5 cycles after a drop is a phase abort while one 6
to 9 cycles after it is not, and a diagonal of the dropped block is decoded when
its last chunk is read by t + 1.

Row writes of release 1.3
-------------------------

A dropped block's row writes stop in the cycle after the abort is seen. Two
masks do it: the row-write sequencer issues no request for the dropped block,
and the bank request stage drops a request already issued whose slot is the
dropped block's. Without either mask one row write of the dropped block still
reaches the bank, in port cycle ``t + 2`` or ``t + 3``. No port shows it: the
write lands in the slot that the next block takes, which writes the same
address before any read of it, and a dropped block is never read. A copy of
the 1.3 RTL without each mask passes all 12 bench runs.

``tb/row_trace/run_row_trace.sh FILE_LIST`` runs the 12 runs of the release 1.3
bench with a trace module bound into the stream control
(``tb/row_trace/sdfec_row_trace.sv``). It prints each row write that the
stream control issues, with its address register cycle, bank and address. The
sign-off bench does not reach inside the design, so this test is separate from
it. ``tb/row_trace/check_row_trace.py`` then runs the 1.3 model on each run's
stimulus and checks every row write against the specification's bank schedule
for the model's blocks:

- Step k (0 to 127) of the block whose word 0 is in port cycle a writes bank
  k mod 4 at address {slot, k[6:4], k[3:2]} in cycle a + 67 + k.
- No write of a dropped or cancelled block is made from ``t + 2`` of its abort.
  Every other write of the schedule must be made, and no other row write may
  happen.
- A reset in cycle t leaves the writes of cycles t and t + 1 open. The model
  allows them, and the reset may take the request registers first; the RTL
  made both writes in the ``reset`` runs.
- All writes of one block name one slot. When a dropped block's writes were
  seen, the next block takes its slot, unless a reset or a cancel comes
  between.

On the 1.3 sources (``make row-trace-test``) all 12 runs match: 23,612 row
writes over 209 blocks, 24 of them dropped; the slot of 7 dropped blocks was
seen taken by the next block. The build takes about 25 s and the runs about 5 s.

``tb/row_trace/run_row_trace_broken.sh FILE_LIST`` (``make
row-trace-test-broken``) passes only if the test fails on each broken input
for its reason:

.. list-table::
   :header-rows: 1

   * - broken input
     - caught by
   * - an RTL copy without the mask at the bank request
       (``row_drop`` always 0)
     - a row write in ``t + 2`` of a drop where no block may write
       (``malformed``, ``keep_whole``)
   * - an RTL copy without the mask at the request's issue
       (``row_request_q`` set for the dropped block)
     - a row write in ``t + 3`` of a drop (``malformed``, ``keep_whole``)
   * - an RTL copy whose tail does not step back onto a dropped block's slot
     - the next block in another slot (``keep_whole``); two bench runs fail too
   * - a ``keep_whole`` log with one row write taken out, with one added, and
       without the trace's line count
     - a missing write, a write where no block may write, and the missing count

The test covers row writes only. Diagonal reads, write-backs and output reads
are not traced; their drop and cancel are checked through the ports by the
bench.

Phase rule with two pending phases
----------------------------------

An ``in_sob`` inside a block at another phase cancels every pending block and
starts a new stream at once, so for up to five cycles the blocks pending for
the phase rule hold two phases. The rule reads the newest pending block's
phase (specification, Malformed input and abort). The bench vectors do not
reach that window, so ``tb/phase_rule/run_phase_rule.sh VERSION FILE_LIST``
runs the sign-off bench on a case of its own, which
``tb/phase_rule/gen_phase_rule_case.py`` writes from the model of that
release into the build folder. Each of its eight parts follows a ring read:
block A starts in cycle n, an ``in_sob`` in n + 1 inside A at another phase
cancels A (pending for the rule up to n + 6) and starts block B, ``in_valid``
low in n + 2 drops B (pending up to n + 7), and block C starts in n + 3 to
n + 10. C is a ``bad_phase`` abort in n + 3, n + 4, n + 6 and n + 7, at a
phase other than B's, and not in n + 5, at B's phase but not A's, nor from
n + 8. The generator stops unless the model gives these cycles and unless the
reading against any pending block differs from it in the part of n + 5 alone.
The ring reads expect status 00, 3f, 1f, 3b, 1f, 3f, 1b, 1b and 1b.

``make phase-rule-test`` runs it on the sources of releases 1.0, 1.1 (the
1.2 function) and 1.3, which all pass. ``make phase-rule-test-broken``
writes the expected status under the reading against any pending block and
passes only if the 1.3 bench then fails on one ring read alone, the part of
n + 5, expecting 3f and reading 3b. The model's test
``test_phase_rule_reads_the_newest_pending_block`` runs the same parts at
release 1.3.

Scan chain flush test
---------------------

``tb/scan/run_scan_flush.sh`` (``make scan-test``) shifts a pseudo-random
stream through every scan chain of a scanned netlist and checks that each
``scan_out`` returns it intact. It first reads the chain list that the flow
writes (``reports/5_scan_chains.txt``) and checks it against the netlist: 8
chains in order, each header length equal to the flops listed, and every SDFH
flop on exactly one chain. Sign-off does not trace chains; this test is the
project's own.

- The testbench holds ``test_mode`` and ``scan_en`` at 1, holds ``rst_n`` low
  for 8 cycles and then high. Both clocks run at 100 MHz, ``ring_clk`` 2.5 ns
  after ``clk``, and each chain shifts on its own clock.
- Every chain gets its own stream of twice the longest chain plus 256 bits.
  Once a chain of length L has filled, its ``scan_out`` must equal the input
  of L cycles earlier on every cycle, inverted when the chain's inversion
  count is odd (each SDFH drives QN only).
- A mismatch, an X or Z on ``scan_out`` after the chain has filled, a
  missing or unreadable input, a time-out or fewer than 8 passing chains
  fails the test. For a failing chain the testbench reports the delay and
  polarity at which the stream does come out.
- The simulator is Icarus Verilog. The cell models are written at run time
  from the kit's Liberty files of the three flavours, with a hand-written
  latch model of the ICG; the macros use the models in ``rtl/models``. The
  models have no delays: the test checks the order and connection of the
  chains. Shift timing is sign-off's ``shift`` mode.
- ``make scan-test`` runs on ``5_scan.v`` (in CI) and ``make scan-test-final``
  on the routed netlist ``final.v``.

``tb/scan/run_scan_flush_broken.sh`` (``make scan-test-broken``) shows the
test failing, and passes only if every broken input fails for its reason: a
copy of the netlist in which flop 100 of chain 3 takes the QN of flop 98
instead of 99 (chain 3 alone fails, the stream returns after one cycle less
and with the other polarity), chain lists with a flop line or a chain header
removed, and a missing chain list.

Four-state reset test
---------------------

``tb/reset4/run_reset4.sh`` (``make reset4-test``, in CI) simulates the RTL
with Icarus Verilog in four-state mode. Every register and macro word starts
unknown. ``rst_n`` is held low for the shortest reset of the specification,
60 ns, which gives 60 ``clk`` edges and 3 ``ring_clk`` edges. The test runs
three ``ring_clk`` phases against the reset. It reads the ring once while
idle and sends the first block of ``tests/cases/workload.stim`` with a second
ring read beside it. A third read follows after the block has drained.

- In every cycle from the first edge in reset, ``out_valid``, ``out_sob``,
  ``out_data``, ``scan_out`` and ``ring_so`` must be known. They must be 0
  except for the block's 128 output words, which come out 1,093 cycles after
  its first word.
- The four root gated clocks must be known and pass the clock from the
  second edge in reset.
- The idle ring read must return the reset status and configuration
  (0x00006868), and the read during the block must show ``busy``. The status
  and configuration are visible only through ``ring_so``.
- RTL simulation takes the else branch of an ``if`` with an unknown
  condition, so a register without reset can stop the stream without any
  unknown at a port. The test therefore also requires the block to come out.

``tb/reset4/run_reset4_broken.sh`` (``make reset4-test-broken``, in CI)
removes the reset of one control register at a time from a copy of the RTL
(the output valid register, the output valid pipeline, the stamp clock, a
clock gate's enable register), and also runs a missing and a short vector
file. It passes only if the test fails on each for the expected reason.

Icarus 13 did not compile the first RTL: it rejects packed-array parameters
and a loop variable used as an index ahead of a further select. The RTL now
keeps its tables as flat vectors and those loops as generate loops; the
change was proved equal to the earlier RTL by Yosys equivalence of both
flattened designs (17,998 points at NLRP 3) and leaves every register name
as it was.

Reset during a ring update
--------------------------

The ring update's round trip is the stage's only transfer between the two
clocks. The ring's request toggle crosses into the core through a two-flop
synchronizer, and the core's acknowledge toggle comes back through another.
Neither synchronizer has a reset, so both rely on the toggle behind them being
reset in time. ``tb/ring_reset/run_ring_reset.sh FILE_LIST`` builds the RTL of
one file list with Verilator and starts the shortest reset in each ``clk``
cycle of one round trip, 64 runs in one simulation.

- ``clk`` rises at ``m + 0.5`` ns and ``ring_clk`` at ``4.25 + 20k`` ns, so
  every update edge (the rising ``ring_clk`` edge that samples ``ring_upd``)
  has the same ``clk`` phase.
- Before each reset, one valid word outside a block sets ``bad_sob``, and the
  host shifts in a write of a configuration that differs from the reset one
  and from the one in force, and raises ``ring_upd``.
- ``rst_n`` falls on a falling ``clk`` edge, 0.25 ns before the update edge in
  run 0 and 1 ns later in each further run, up to 62.75 ns after it in run
  63. It stays low for 60 ns, which the testbench checks as 60 ``clk`` edges
  and 3 ``ring_clk`` edges.
- After the reset the host sends a read, then one valid word outside a block,
  a write of a new configuration with ``clear`` and a final read.

The model (``model/sdfec/ring_reset.py``) decides where the cut update lands.
The core loads the write at the third ``clk`` edge after the update edge
(2.25 ns), and SR takes the reply at the third ``ring_clk`` edge (60 ns). A
reset before the load loses the write, and a reset after it finds the write
in force.

.. list-table::
   :header-rows: 1

   * - runs
     - reset after the update edge
     - the cut write
   * - 0 to 2
     - -0.25 to 1.75 ns
     - lost
   * - 3 to 60
     - 2.75 to 59.75 ns
     - loaded in the core, reply not in SR
   * - 61 to 63
     - 60.75 to 62.75 ns
     - loaded, reply in SR

Just before ``rst_n`` falls, the testbench compares the configuration in
force, SR and the sticky status with the model's. No update lands after the
reset. The request toggle is reset at the first ``ring_clk`` edge in reset and
the acknowledge toggle at the first ``clk`` edge, and each synchronizer holds
the reset value two edges of its own clock later, long before its domain
leaves reset. The frames after the reset are therefore the same in every
run: the first frame out is 0, the read returns status 0 and the reset
configuration (0x00006868), the write returns ``bad_sob`` with the new
configuration, and the final read shows the status cleared.

The expected values come from ``model/gen_ring_reset_cases.py``, which writes
``tests/cases/ring_reset/ring_reset.cases`` with random configurations from a
fixed seed; ``--check`` compares the committed file. The test runs on the
release 1.2 sources (``build/eco1/src/rtl/sdfec_files.f``) and on the release
1.3 sources (``build/r13/src/rtl/sdfec_files.f``), whose ring RTL is the
same. Each passes all 64 runs, in about 20 s of build and 1 s of simulation.
The testbench's ``reset`` run also resets the stage at 70 offsets after an
update, and checks the first frame after each reset.

``tb/ring_reset/run_ring_reset_broken.sh FILE_LIST`` shows the test failing,
and passes only if every broken input fails for its reason:

.. list-table::
   :header-rows: 1

   * - broken input
     - runs that fail
   * - a cases file that expects the configuration from before the write in
       run 3, as a rule with the load one cycle later would
     - 3
   * - a cases file with one bit of run 30's final read changed
     - 30
   * - an RTL copy in which ``request_seen_q``, the flop behind the core's
       request synchronizer, keeps its value through the reset
     - 1 and 2
   * - an RTL copy in which ``acknowledge_seen_q``, the flop behind the
       ring's acknowledge synchronizer, keeps its value through the reset
     - 1 to 60
   * - no cases file
     - the test stops before the build

In both RTL copies the flop still holds the old toggle value after the reset,
so the domain sees a change that no update made, and SR is loaded unasked.
This happens only when the reset comes before the flop has followed the cut
update's toggle, which is why the request fault shows in two runs alone.

Idle power
----------

``make idle-power`` (``flow/power.mk``) simulates the final netlist with zero
delay in Verilator for three workloads, reads each window's activity into
OpenROAD with the final database and its extracted parasitics, and reports
the standard cells' power at the typical corner, with the macros apart.

- full: 30 back-to-back blocks on all 16 value lanes;
- idle: from 128 cycles after the last output word, ``in_valid`` low and
  both clocks running;
- parked: ``park`` set over the ring while the stream keeps arriving.

The report fails when fewer than 95% of pins get activity, when any pin of a
register, clock gate or clock-tree cell has none, on a missing or unreadable
input, or when idle or parked power is over 15% of full load.
``make idle-power-selftest`` feeds it four bad inputs and passes only if each
fails.
