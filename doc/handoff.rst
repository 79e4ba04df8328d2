Hand-off notes
==============

These notes are for placing the block ``ocmulgee_sdfec`` in the
DSP. ``make handoff`` builds the views (the document Hand-off views lists
them and how each is made); ``make handoff-check`` checks them, and ``make
handoff-gds-check`` holds the built GDS to the checksums in section Layout
checksums.

The repository commits the LEF, the timing models, the constraints and the
two reports: ``handoff/`` holds release 1.0's, and ``handoff-1.1/``,
``handoff-1.2/`` and ``handoff-1.3/`` those of the later releases. The GDS, the netlist and the SPEF are built by ``make handoff`` in
the build folder and are never committed.

Every figure marked *closure-3* comes from run ``closure-3``, read by the
hand-off views, by that run's reports or by its sign-off report. In
``closure-3`` a clean checkout of commit 6dabb9d built the stages from
synthesis to detailed route (NLRP 3); the checkout then moved to commit
50be98f, which changes only the ECO stage's files, and ``make
signoff-record`` redid the ECO stage, the final stage, the project's own
checks, the hand-off views and the sign-off run; the final stage and the
views were built once more at commit a6b8e60, which writes the GDS without
dates. Figures without a mark come
from the specification, the interface and clocking documents or the
constraints. A figure that no view or report gives yet is marked open.

Run ``release-1.0``, a clean clone of commit 2cf326a in an empty
build folder, rebuilt every view then committed byte for byte, the GDS and
the netlist among them (sign-off's ``rebuilt`` check, 7 of 7), and gave the
same figures, so each *closure-3*
figure is also the release's. The committed ``idle_power.txt`` differs from
the release run's in one line, the checksum of the parasitics file that it
read: the SPEF carries the date it was written. Its figures are equal.

Release 1.0.1 changes how the views are written, not what they describe. The
Liberty views pass through a canonical-order step, since
``write_timing_model`` wrote the two setup groups of ``rst_n`` in either order
from one database; the LEF and the SDCs are written in a stated order too
(handoff/README.rst, Order). The committed views were written again from
release-1.0's final database, so every figure here stays release-1.0's.

The design is signed off: the sign-off run of ``closure-3`` passes in
``func`` and ``shift`` (``SIGNOFF PASS``, 28 checks passed; ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable), and the pending list is empty. The release run's ``make
signoff`` and ``signoff run --release`` pass 30 checks each, ``rebuilt`` and
``record`` among them.

Release 1.1
-----------

Release 1.1 adds status bit 7, ``parked_input``: a valid word at the port
while ``park`` is in force sets it, reset and the ring's ``clear`` clear it,
and it is read in bit 31 of the ring frame (specification, Status). Its
committed views are in ``handoff-1.1/`` and come from run ``release-1.1``,
and its GDS digests are in section Layout checksums; a figure
marked *release-1.1* is that run's. Pins, pin order, outline and the place of
every 1.0 cell are unchanged (sign-off's ``frozen`` check). Between the 1.0
and the 1.1 views:

- the LEF is byte for byte 1.0's (outline, pins and straps are frozen);
- the Liberty models have the same pins, groups and order and differ in
  figures only. The ports whose paths the ECO touched move most: at SS
  ``ring_si`` by up to 82.0 ps (its new path into ``sr_q[31]``),
  ``in_valid`` by up to 20.6 ps, ``ring_shift`` by 7.8 ps; ``scan_out[7]``,
  ``ring_so``, ``in_data[16]``, ``scan_in[5]`` and ``in_data[88]`` by 1.1 to
  3.7 ps; 87 of 4,466 table values move by more than 0.5 ps (50 at FF,
  ``ring_si`` 33.5 ps at most) (*release-1.1*);
- the netlist has 30 cells more and 2 fewer (*release-1.1*),
  and chain 3 has two flops more.

Scan in 1.1: chain 3 holds 1,140 flops (1,138 in 1.0), the two new ones
after ``u_cg_diag/en_q_reg``; every other chain is as in 1.0, and each
chain's output polarity is unchanged (two flops more keep an even count even),
so ``scan_out[3]`` still gives what entered ``scan_in[3]`` true. The flush
test passes on the 1.1 netlist with the 1.1 chain list: 8 chains, 8,029
flops (*release-1.1*).

Release 1.2
-----------

Release 1.2 is the 1.1 function implemented afresh for lower power (power
plan of release 1.2). Its views are in ``handoff-1.2/`` and come from the
development build ``lp-dev-7`` (commit bb81389, runs/lp-dev.rst); a
figure marked *lp-dev-7* is that run's. The release run ``release-1.2``, a
clean clone of commit 794294d with an empty build folder, rebuilt the same
placed, routed and final databases and the same GDS, and its hand-off views
equal these (sign-off's ``rebuilt``), so they are release 1.2's. Between the 1.1 and the 1.2 views:

- the LEF is byte for byte 1.1's (outline, pins and straps);
- the Liberty models have the same 285 pins and 427 timing groups at SS and
  at FF, with other figures; their output-load template is one where 1.1's
  had two (*lp-dev-7*);
- the clock latency that the constraints carry for the ports' registers is
  256.8 ps at SS and 164.8 ps at FF for ``clk`` (1.1: 263.5 and 173.8 ps),
  121.1 and 74.7 ps for ``ring_clk`` (1.1: 117.2 and 71.6 ps)
  (*lp-dev-7*);
- the netlist is a new one: another synthesis and another tree; RVT
  registers on 7,930 of 8,033 (1.1: LVT) and most logic RVT; leaf buffers
  sized from BUFx4f LVT up, 20 of them trimmed to SLVT and 2 to RVT, below
  release 1.0's BUFx16f SLVT tree; one leaf buffer more than the tree
  builder made, ``clock_leaf_split_0`` (*lp-dev-7*, flavour and ECO
  reports).

Scan in 1.2: chains 0 to 6 (``clk``) hold 1,139 flops each and chain 7
(``ring_clk``) 56, 8,029 flops in all (*lp-dev-7*). Every chain of ``clk``
has an odd count, so ``scan_out[0]`` to ``scan_out[6]`` give the inverse of
what entered their ``scan_in``, and ``scan_out[7]`` gives it true. In 1.1
chains 0 and 3 held 1,138 and 1,140 flops and gave it true: a tester
program for 1.1 inverts ``scan_out[0]`` and ``scan_out[3]`` for 1.2. The
flush test passes on the 1.2 netlist with its chain list and fails on a
broken chain (*lp-dev-7*).

Release 1.3
-----------

Release 1.3 changes what an abort gives up (specification, Malformed input
and abort): an abort that keeps the bank phase drops only the block being
received, and the output never cuts a block short for it, so the next stage
of a lane receives every block that this one sent whole. Ports, latency,
status and the ring are 1.2's. Its views are in ``handoff-1.3/`` and come
from the development build ``r13-dev-1`` (runs/r13-dev.rst); a figure marked
*r13-dev-1* is that run's. No clean-clone release run has rebuilt them yet.
Between the 1.2 and the 1.3 views:

- the LEF is byte for byte 1.2's, which is 1.0's and 1.1's;
- the Liberty models have the same 285 pins and 427 timing groups at SS and
  at FF, with other figures (*r13-dev-1*);
- the clock latency that the constraints carry for the ports' registers is
  266.2 ps at SS and 168.2 ps at FF for ``clk`` (1.2: 256.8 and 164.8 ps),
  116.2 and 71.6 ps for ``ring_clk`` (1.2: 121.1 and 74.7 ps)
  (*r13-dev-1*);
- the netlist is a new one from 1.2's flow: RVT registers on 7,956 of 8,038,
  leaf buffers from BUFx4f LVT up with 10 trimmed to SLVT and 1 to RVT, and
  no split leaf (*r13-dev-1*, flavour and ECO reports).

Scan in 1.3: chains 0 and 3 hold 1,139 flops, chains 1, 2, 4, 5 and 6 hold
1,140, and chain 7 (``ring_clk``) 56, 8,034 flops in all (*r13-dev-1*).
``scan_out[0]`` and ``scan_out[3]`` give the inverse of what entered their
``scan_in``, the other six give it true. In 1.2 every chain of ``clk`` held
1,139 flops and gave the inverse: a tester program for 1.2 stops inverting
``scan_out[1]``, ``[2]``, ``[4]``, ``[5]`` and ``[6]`` for 1.3. The flush
test passes on the 1.3 netlist with its chain list and fails on a broken
chain (*r13-dev-1*).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ocmulgee_sdfec.gds.gz``, gzip without name or date, and its SHA-256
       (built, not committed; section Layout checksums)
   * - abstract
     - ``ocmulgee_sdfec.lef``, 285 signal pins, VDD and VSS, 46,592 bytes
       (*closure-3*)
   * - netlist
     - ``ocmulgee_sdfec.v``, the routed netlist without fill and tap cells,
       and ``ocmulgee_sdfec.v.gz``, the same gzipped without name or date
       (built, not committed)
   * - parasitics
     - ``ocmulgee_sdfec.spef.gz``, the final stage's extracted SPEF, gzip
       without name or date (built, not committed; section Parasitics)
   * - constraints
     - ``ocmulgee_sdfec_func.sdc`` and ``ocmulgee_sdfec_shift.sdc``, the
       budgets at the ports
   * - timing models
     - ``ocmulgee_sdfec_ss.lib`` (SS, 0.63 V, 100 C) and
       ``ocmulgee_sdfec_ff.lib`` (FF, 0.77 V, 0 C), func mode, the run's one
       extracted SPEF read at each corner, VDD and VSS as pg_pins
   * - reports
     - ``idle_power.txt``, ``slice_placement.txt`` of the run

Layout checksums
----------------

Each release's GDS is written without dates, so a rebuild of the same
layout gives the same bytes. The table gives two SHA-256 digests for each
release. The first is of ``ocmulgee_sdfec.gds.gz``, the hand-off view that
``gzip -n -9`` writes (gzip 1.13 gives these bytes). The second is of the GDS itself, the
flow's ``final.gds``, which is also what the view holds uncompressed. A
different gzip build may compress to other bytes, so the GDS's own digest
is the one to compare between machines. Both hold only where the tools
build the same layout: on the machine of run ``r13-dev-1`` the 1.0 layout
came out otherwise, with another digest (README, Release 1.3).

.. list-table::
   :header-rows: 1

   * - release
     - run
     - file
     - SHA-256
   * - 1.0
     - ``release-1.0.1``
     - ``ocmulgee_sdfec.gds.gz``
     - ``1c6230dc67bf69caedb59e17a69eb2c254e5552926ae0daf5eb2dacc090b685d``
   * - 1.0
     - ``release-1.0.1``
     - ``ocmulgee_sdfec.gds`` (``final.gds``)
     - ``3818774ee2ad81ce15ef0da1fca665328e3f6957bc3d2515c80ca03c742acc30``
   * - 1.1
     - ``release-1.1``
     - ``ocmulgee_sdfec.gds.gz``
     - ``1d30e671745afa117b041bef94f2622df01c22a288144651feeaa9ce9b1c8c0a``
   * - 1.1
     - ``release-1.1``
     - ``ocmulgee_sdfec.gds`` (``final.gds``)
     - ``fa101eaddc37fd6d901ce25b8141c894568620b7e1b3f9e6acba950c60eb502b``

The 1.2 digests come from the development build ``lp-dev-7`` (commit
bb81389): ``ocmulgee_sdfec.gds.gz``
``084688fc65661dcbb78c2f61f5779f18fc8624b9ee6a78e0549462f6efc60d5d``,
``final.gds``
``58ba554b8f3f442da4082fc20dbefad2a6feb826216532a2d8e715026829e899``, in
``handoff-1.2/gds.sha256``; ``make lp-handoff`` checks against them. The
release run ``release-1.2`` rebuilt these bytes from an empty folder, and
1.0's and 1.1's in the same folder, each equal to its row above.

The 1.3 digests come from the development build ``r13-dev-1``:
``ocmulgee_sdfec.gds.gz``
``b0d0eb82eba7a15a73a80d9add7349dcad423b7c1714ec9a2e544f331b69a9bb``,
``final.gds``
``e03e3c26f305e90f2e3c7ba8762b1e1f9267a99451535fa1ee193505059bb274``, in
``handoff-1.3/gds.sha256``; ``make r13-handoff`` checks against them.

The same digests stand in ``handoff/gds.sha256`` and
``handoff-1.1/gds.sha256``, one row each with the file and the run. ``make
handoff-gds-check`` compares the built view and the GDS inside it with
``handoff/gds.sha256``; ``make eco1-handoff`` runs it against
``handoff-1.1/gds.sha256``. The check fails on a digest that differs, on a
missing row and on a line that does not read as a row.

Parasitics
----------

``ocmulgee_sdfec.spef.gz`` is the final stage's ``final.spef``, compressed
with ``gzip -n -9``. The final stage extracts it once with OpenRCX and the
kit's rules file ``rcx_patterns.rules`` (process corner ``X``, extraction
model index 0). The rules hold a single model, so the SPEF carries the
kit's one set of wire RC and no SS or FF RC corner. The final stage's
timing reports, the hand-off constraints and the timing models read this
one SPEF at both SS and FF. Sign-off does not read it and extracts its own.
Coupling capacitances below 0.1 fF are grounded. Run ``release-1.0.1``
extracted 61,710 nets with 751,379 coupling capacitances and run
``release-1.1`` 61,738 nets with 752,593 (logs of their final stages).

The SPEF's header carries the time at which it was written, so two runs on
one layout give different bytes. Run ``release-1.0.1`` wrote ``*DATE
"02:42:37 Friday December 25, 2026"`` and run ``release-1.1`` ``*DATE
"04:59:37 Friday December 25, 2026"``. For that reason the SPEF has no
checksum here and no ``rebuilt`` entry, and ``idle_power.txt``, which names
the SPEF's checksum, differs between runs in that line alone.

Outline and pins
----------------

The outline is 197.964 x 142.020 um, with the core 1.08 um inside it on
every side (*closure-3*). The abstract declares no symmetry; whether the
block may be placed mirrored is open.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position of the pin centres (*closure-3*)
   * - ``in_data[127:0]``, ``in_sob``, ``in_valid``
     - west
     - M4
     - y from 71.244 um (``in_data[0]``) to 83.628 um (``in_valid``), a
       0.096 um pitch in bit order; 0.084 x 0.024 um each
   * - ``out_data[127:0]``, ``out_sob``, ``out_valid``
     - east
     - M4
     - y from 58.380 um (``out_data[0]``) to 70.764 um (``out_valid``),
       a 0.096 um pitch; 0.084 x 0.024 um each
   * - ``clk``
     - south
     - M5
     - x 98.988 um, on an M5 track; 0.024 x 0.240 um
   * - ``ring_clk``, ``ring_shift``, ``ring_si``, ``ring_so``, ``ring_upd``,
       ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, ``test_mode``
     - south
     - M5
     - x from 99.084 um (``ring_clk``) to 101.292 um (``test_mode``), a
       0.096 um pitch in that order; 0.024 x 0.084 um each

The stream edges face the neighbouring stages: ``in_*`` comes from the stage
before on the west, ``out_*`` leaves to the stage after on the east. The ring
pins form a daisy chain from stage to stage (``ring_so`` to the next stage's
``ring_si``).

Layers and keep-outs
--------------------

- M1 to M7 carry the block's signals and its lower grid. The abstract
  obstructs each of them over the whole outline, since the wires from the
  edge pins into the core run in the 1.08 um margin too (*closure-3*).
- M8 and M9 carry the block's supply straps and nothing else. The abstract
  gives every strap as a pin shape of VDD or VSS and leaves the gaps between
  them free.
- Whether the chip may route its own wires through the M8 and M9 gaps over
  the block is open: the block's parasitics were extracted with nothing
  above its M7 wires, so coupling to chip wires there is not in its timing.

Supply straps
-------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - straps (*closure-3*)
   * - M9
     - upright, y 1.071 to 140.949 um
     - 2.0 um
     - 18 VDD, 18 VSS; the first VSS strap centred at x 3.08 um, the first
       VDD strap at 6.68 um, a pair every 10.8 um
   * - M8
     - across, VDD x 2.896 to 192.440 um, VSS x 1.808 to 196.752 um
     - 2.0 um
     - 13 VDD, 13 VSS; the first VSS strap centred at y 3.08 um, the first
       VDD strap at 6.68 um, a pair every 10.8 um

The chip feeds the block from a micro-bump array on the M9 straps (floorplan
document, Supply feed points):

- bump columns 43.2 um apart, each 3.6 um right of a VDD strap, midway to
  the VSS strap 7.2 um to its right: x 10.28, 53.48, 96.68, 139.88 and
  183.08 um (*closure-3*);
- bump rows 35 um apart, centred on the core: y 18.51, 53.51, 88.51 and
  123.51 um (*closure-3*);
- VDD and VSS alternate along each column and from column to column, the
  lowest bump of the first column VDD: 10 VDD and 10 VSS bumps over the
  block;
- each bump has a 16 um pad that lands on the two M9 straps of its rail
  under it.

Sign-off feeds each rail at 60 points, three on each strap under a pad: the
pad's row and 6 um either side (``signoff/ocmulgee_sdfec.power.toml``,
written from the floorplan). Its ``ir`` check read a static drop of 1.50%
(10.5 mV) on VDD and 1.57% (11.0 mV) on VSS against the 2% limit with these
feed points (*closure-3*).

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - ``clk`` period
     - 1,000 ps
     - 10,000 ps
   * - ``ring_clk`` period
     - 20,000 ps
     - 10,000 ps
   * - uncertainty, setup and hold
     - 30 ps, 10 ps
     - 30 ps, 10 ps
   * - ``in_*`` and ``out_*``, max and min, against ``clk``
     - 400 ps, 0 ps
     - 3,000 ps, 0 ps
   * - ``ring_si``, ``ring_shift``, ``ring_upd``, ``ring_so``, against
       ``ring_clk``
     - 8,000 ps, 0 ps
     - 3,000 ps, 0 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 400 ps, 0 ps against ``clk``
     - 3,000 ps, 0 ps against ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - 8,000 ps, 0 ps against ``ring_clk``
     - 3,000 ps, 0 ps against ``ring_clk``
   * - ``rst_n``
     - asynchronous; 1,000 ps bound, no hold check
     - held at 1
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1
   * - driver on every input, load on every port
     - ``BUFx2_ASAP7_75t_R``, 5 fF
     - ``BUFx2_ASAP7_75t_R``, 5 fF

The budgets count from the mean clock arrival at the block's registers, not
from the clock port. The hand-off SDCs state them against the clock and give
the mean arrival in their header. The outside budget of 400 ps holds the
neighbour's clock-to-output and the abutment wire; two abutted stages leave
200 ps of the 1,000 ps period for the skew between their trees (timing
constraints document, Derivation of the margins).

Clock latency at the ports
--------------------------

.. list-table::
   :header-rows: 1

   * - figure (*closure-3*)
     - SS
     - FF
   * - ``clk`` mean arrival at the registers that the budgets count from,
       func (hand-off constraints and sign-off)
     - 263.5 ps
     - 173.7 ps
   * - the same, shift (hand-off constraints)
     - 268.0 ps
     - 176.6 ps
   * - ``ring_clk`` mean arrival at the registers, func and shift (hand-off
       constraints and sign-off)
     - 117.1 ps
     - 71.6 ps
   * - ``clk`` mean late arrival at the registers, with the 5% derate
       (clock skew report), func and shift
     - 285.9 ps
     - 188.1 ps
   * - ``clk`` skew among the registers (clock skew report)
     - 51.7 ps
     - 50.6 ps
   * - ``clk`` mean arrival at the macros' clock pins (clock skew report)
     - 247.6 ps
     - 166.3 ps
   * - ``ring_clk`` mean late arrival at the registers, with the 5% derate
       (clock skew report)
     - 126.5 ps
     - 77.5 ps
   * - ``clk`` clock tree path in the model, max and min
     - 270.3 ps, 132.3 ps
     - 199.8 ps, 93.5 ps
   * - ``ring_clk`` clock tree path in the model, max and min
     - 78.7 ps, 54.5 ps
     - 63.1 ps, 41.8 ps

The model's max figure is the later of the rise and fall arcs, its min
figure the earlier. The models are written without a driving cell on the
clock ports; the other figures keep the ``BUFx2_ASAP7_75t_R`` that both
mode SDCs set on every input, so the two kinds of figure do not compare one
to one. The constraints' mean arrival is sign-off's figure; the clock skew
report's is the late arrival with the SDCs' 5% derate, 22.4 ps larger for
``clk`` at SS.

The shift figure of the hand-off constraints for ``clk`` counts only the
registers that OpenSTA clocks in shift: it passes no edge through a clock
gate whose test enable is held at 1, so the registers behind the four root
gates are left out (timing constraints document, Open). The clock skew
report measures shift with ``scan_en`` and ``test_mode`` free, so its shift
figures equal its func figures.

Timing at the ports
-------------------

Figures of the timing models in func, worse of rise and fall; the
clock-to-output at the smallest load of the model's table, 0.72 fF, and for
``scan_out`` 1.44 fF, the smallest load of its table (*closure-3*).

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS
     - FF
   * - ``out_valid``
     - clock-to-output
     - 295.3 ps
     - 193.0 ps
   * - ``out_data[0]``
     - clock-to-output
     - 309.8 ps
     - 197.4 ps
   * - ``out_data[127:0]``
     - clock-to-output, fastest and slowest bit
     - 293.8 ps, 326.0 ps
     - 191.7 ps, 204.7 ps
   * - ``ring_so``
     - clock-to-output
     - 218.9 ps
     - 125.4 ps
   * - ``scan_out[0]``
     - clock-to-output
     - 412.4 ps
     - 263.3 ps
   * - ``scan_out[6:0]``
     - clock-to-output, fastest and slowest
     - 320.7 ps, 437.8 ps
     - 205.9 ps, 265.8 ps
   * - ``scan_out[7]``
     - clock-to-output from ``ring_clk``
     - 250.4 ps
     - 149.9 ps
   * - ``in_valid``
     - setup, hold
     - 82.1 ps, 141.7 ps
     - 25.6 ps, 122.4 ps
   * - ``in_data[0]``
     - setup, hold
     - -32.9 ps, 81.5 ps
     - -63.8 ps, 90.4 ps
   * - ``in_data[127:0]``
     - largest setup, largest hold
     - 79.7 ps, 93.2 ps
     - -12.6 ps, 93.2 ps
   * - ``ring_si``
     - setup, hold
     - 83.9 ps, -53.6 ps
     - 36.1 ps, -16.0 ps
   * - ``scan_in[0]``
     - setup, hold
     - 0.6 ps, 50.6 ps
     - -43.1 ps, 72.8 ps
   * - ``scan_in[7]``
     - setup, hold from ``ring_clk``
     - 30.1 ps, 15.0 ps
     - 3.4 ps, 18.3 ps
   * - ``rst_n``
     - setup from ``ring_clk`` and from ``clk`` (no hold check)
     - -66.7 ps, -215.5 ps
     - -56.3 ps, -151.4 ps

The models hold the block's clock insertion as clock tree path arcs, so the
chip reads them with propagated clocks. With ideal clocks OpenSTA takes the
insertion out of each arc: ``out_valid`` then reads 55.4 ps from ``clk`` at
SS instead of 302.5 ps, at a 0.72 fF load on the port plus the pin's own
0.93 fF (*closure-3*, a one-instance test netlist in OpenSTA).

Input capacitance at SS is 0.795 to 1.254 fF for the ``in_data`` bits
(``in_data[0]`` 0.835 fF), 0.963 to 1.401 fF for ``scan_in``, 1.085 to
1.308 fF for the ring, reset and test inputs, 5.338 fF for ``in_valid`` and
5.205 fF for ``in_sob``; ``clk`` takes 6.582 fF and ``ring_clk`` 8.496 fF
(*closure-3*). At FF each is 0.08 to 0.99 fF more. The arcs count from the
clock port, so they hold the block's clock insertion: a hold of 142 ps at
``in_valid`` means the data must stay 142 ps after the edge at the ``clk``
pin.

Scan
----

- 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, one clock domain each,
  8,027 flops in all (*closure-3*, chain report of the scan stage):

  - chains 0 and 3: ``clk``, 1,138 flops each;
  - chains 1, 2, 4, 5 and 6: ``clk``, 1,139 flops each;
  - chain 7: ``ring_clk``, 56 flops.

- The chains are stitched after the clock tree, in the order of its leaves,
  so the flops of one leaf follow each other (clocking document, Clock
  tree).
- Every scan flop passes its chain inverted (the kit's SDFH has only QN), so
  a chain with an odd number of flops returns the complement:
  ``scan_out[1]``, ``scan_out[2]``, ``scan_out[4]``, ``scan_out[5]`` and
  ``scan_out[6]`` give the inverse of what entered their ``scan_in``;
  ``scan_out[0]``, ``scan_out[3]`` and ``scan_out[7]`` give it true.
- Each ``scan_out`` port is driven by a ``BUFx2`` of its own, placed within
  5 um of its pin (*closure-3*).
- Shift: ``test_mode`` and ``scan_en`` at 1, ``rst_n`` held at 1, both clocks
  at 100 MHz, every scan port budgeted at 3,000 ps.
- Capture runs at the shift frequency with ``scan_en`` at 0; it is no separate
  timing mode.
- ``test_mode`` bypasses both reset synchronizers and forces the four root
  clock gates open; ``scan_en`` forces them open too.
- The flush test passes on the final netlist: 8 chains, 8,027 flops, no
  mismatch (*closure-3*). ATPG patterns are open: no tool of the flow writes
  them.

Configuration ring
------------------

- A 32-bit shift register in the ``ring_clk`` domain, one per stage of a
  daisy chain, sent least significant bit first.
- On a rising ``ring_clk`` edge, ``ring_shift`` high shifts ``ring_si`` in;
  ``ring_shift`` low with ``ring_upd`` high starts an update. An update and a
  shift in one cycle are a shift.
- ``ring_so`` is loaded from bit 0 on each edge, so it lags bit 0 by one
  edge and each stage adds 33 bits to the chain: a host sizes the chain at
  33 bits a stage.
- After ``ring_upd`` the host waits at least 8 ``ring_clk`` cycles before the
  next shift or update; the core's reply (status byte in bits 31:24, the
  configuration in force in bits 16:0) then stands in the register.
- The frame's fields, reset values and the update sequence are in the
  specification, Configuration ring.

Reset
-----

- ``rst_n`` is active low, asserted asynchronously and released through one
  two-flop synchronizer in each domain.
- It stays low for at least 3 ``ring_clk`` cycles (60 ns).
- Both clocks run during reset: the core needs 4 ``clk`` edges and the ring
  3 ``ring_clk`` edges with the synchronized reset asserted.
- ``out_valid``, ``out_sob`` and ``out_data`` are 0 from the first ``clk``
  edge in reset, ``ring_so`` from the first ``ring_clk`` edge.
- The first cycle after reset may carry a transfer.

Stream and latency
------------------

- A block is 128 words on consecutive cycles with ``in_valid`` high, the
  first with ``in_sob`` high; gaps between blocks are multiples of 4 cycles;
  there is no back-pressure.
- The output follows the same rules, delayed by exactly 1,093 ``clk`` cycles,
  except for blocks that an abort drops or cancels. From release 1.3 an
  abort that keeps the bank phase drops only the block being received, and
  the output never cuts a block short for it; releases 1.0 to 1.2 cancel
  every pending block at every abort and cut the block being sent
  (specification, Malformed input and abort).
- ``out_data`` is 0 in every cycle in which ``out_valid`` is low.

Power
-----

- Full load draws 33.951 mW in standard cells and 33.337 mW in the macros,
  at the typical corner with extracted parasitics (*closure-3*,
  ``idle_power.txt``).
- Idle standard-cell power is 2.780 mW, 8.19% of full load, and a parked
  stage's 2.831 mW, 8.34%; the limit is 15% (*closure-3*,
  ``idle_power.txt``).
- The 768 slice registers stand at their planned sites, largest displacement
  0 um (*closure-3*, ``slice_placement.txt``).

Open
----

- The timing models are func only. ``test_mode`` and ``scan_en`` are held by
  case analysis there and have no arcs; a shift-mode model is open.
- The models are written without a driving cell, so the first cell behind
  each input sees an ideal input slope. 144 of the 146 inputs drive one cell:
  135 of them a hold buffer (HB4xp67; every ``in_data`` bit and
  ``scan_in[6:0]``), 7 a BUFx2, ``in_sob`` a BUFx12f and ``ring_clk`` the
  root buffer of its tree; ``clk`` drives two BUFx16f and ``in_valid`` two
  BUFx12f (*closure-3*, final netlist). The effect of the slope on setup and
  hold is not measured.
- The abstract has no antenna figures on its pins.
- M8 and M9 routing of the chip over the block: open, see Layers and
  keep-outs.
- The GDS has not been compared with the abstract in a layout viewer. The
  abstract has been read only by OpenROAD and the models only by OpenSTA on
  a one-instance test netlist, not by a top-level flow.
- The GDS holds no layout for the eight macros: the GDS step leaves
  ``fakeram_256x128`` and ``fakeregfile_64x64`` empty, and sign-off's
  ``lvs`` and ``drc`` take them as black boxes with their LEF pins. The
  chip merges the macros' own layouts.
- Sign-off's ``drc`` ran the deck on 60 of the die's 300 windows and does
  not judge 63,366 markers in 19 rules that the kit's stock blocks also
  break (*closure-3*); a check of the whole GDS is open.
- The LEF, the timing models and the constraints are committed in
  ``handoff/`` and listed under ``[[rebuilt]]``, so each whole sign-off run
  compares them with its own rebuild. The GDS and the netlist are not
  committed, and sign-off compares neither with a committed copy. ``make
  handoff-gds-check`` holds the GDS to its digests (section Layout
  checksums), and no check holds the built netlist to a committed digest.
- The GDS is written without dates since commit a6b8e60, so equal layouts
  give equal bytes. The ``closure-3`` sign-off run itself read the GDS
  written before that change, whose layout is equal (KLayout's LayoutDiff)
  but whose bytes carry dates.
- The mean arrival of ``clk`` at the registers reads 263.5 ps at SS in the
  constraints' header and 285.9 ps in the clock skew report, which applies
  the 5% late derate (*closure-3*). The derate explains about 13 ps of the
  22.4 ps between them; the rest is not traced.
- The header of the hand-off constraints names the run by its build folder
  (``flow``), not as ``closure-3``.
- The static drop is an estimate: the macros' power is only what their
  Liberty views and the sign-off configuration state, and sign-off notes
  both its power and its drop as estimates for that reason.
