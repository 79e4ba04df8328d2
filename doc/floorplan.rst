Floorplan
=========

The floorplan follows the data flow. The stream enters on the west edge, runs
through the row engine into the four banks along the north edge, comes back
out of the banks through the diagonal engine below them, and leaves from the
banks' read registers to the east edge. The ring, the reset synchronizers and
the test pins sit on the south edge, with ``clk`` at its middle.

Outline
-------

The outline was sized from the first full synthesis at 54% starting
utilization, counting standard cells (after the scan-flop swap), taps and the
eight macros over the core area. For the NLRP 3 design of commit a1e5bcd
(60,890 cells):

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells with scan flops
     - 8,077 um2
   * - four fakeram_256x128 (16.72 x 84 um) and four fakeregfile_64x64 (8.36 x 28 um)
     - 6,554 um2
   * - taps (estimate: 5,150 taps of 0.108 x 0.27 um)
     - 150 um2
   * - sum
     - 14,781 um2
   * - core at 54%
     - 27,373 um2

A core 1.4 times as wide as tall then has a height of
``sqrt(27,373 / 1.4) = 139.83 um``, which rounds up to 518 rows of 0.27 um
(139.86 um), and a width of 1.4 x 139.86 = 195.80 um (3,626 sites of
0.054 um). A margin of 1.08 um on each side gives a die of 197.96 x 142.02 um
(28,115 um2). The architecture plan's estimate of about 190 x 135 um assumed
about 43,000 synthesized cells, so the outline is a little larger.

Since RTL freeze the outline is held fixed at these figures, and the
specification limits the die to 28,115 um2. The floorplan stage reports the
starting utilization that a netlist gives in the fixed core
(``reports/2_floorplan_outline.txt``, with the taps placed) and stops when it
lies outside 52% to 56%, since the plan's channels and regions then no
longer fit the logic.

Macros
------

The banks have all their pins on one edge. They stand in a row flush with the
north edge as two facing pairs: ``u_bank0`` mirrored (pins east), a channel,
``u_bank1`` with pins west, then ``u_bank2`` mirrored, a second channel and
``u_bank3``. Each channel is 14.04 um wide and holds the read registers and
write-data registers of its two banks in bit-slice columns beside the pins.
The row engine's two in-flight stores stand against ``u_bank0``'s back, next
to the row engine. The diagonal engine's two stores stand under the middle of
the bank row, where the diagonal engine is placed.

Regions
-------

- Row engine: the west part of the core, the full height, next to the input
  pins.
- Banks and channels: the north part, with the slice columns.
- Diagonal engine: south of the bank row, under the read band.
- Output path: east of the banks, next to the ``out_`` pins.
- Control, ring, reset synchronizers and root clock gates: the south band.

Slice placement
---------------

768 registers are placed by script before global placement, in bit-slice
columns in the two channels: the 512 bank read registers, the 128 registers of
the diagonal read path (bank select and rotator) and the 128 input registers
of the diagonal engine. Lane ``l``'s registers lie at the height of bank bits
``[8l+7:8l]``, so each lane runs as a horizontal band through both channels.
Channel A holds bits ``8l`` to ``8l+3`` of the rotator and engine-input
registers and channel B bits ``8l+4`` to ``8l+7``. The registers are fixed at
their sites (FIRM), and the slice report checks each within two rows (0.54 um)
of its planned site after detailed placement.

Power grid
----------

M1 and M2 carry the followpin rails. Straps run on M5 and M6 over the core,
with M7, M8 and M9 above them; M8 and M9 carry power only, and every signal
stays on M1 to M7. The macros join the grid through their M4 pins. The via
cut pitches between M6 and M7 (0.078 um) and between M8 and M9 (0.114 um) keep
the deck's via spacing.

.. list-table::
   :header-rows: 1

   * - layer
     - strap width
     - VDD to VSS spacing
     - pitch of a pair
   * - M5
     - 0.12 um
     - 0.072 um
     - 5.4 um
   * - M6
     - 0.288 um
     - 0.096 um
     - 5.4 um
   * - M7
     - 0.544 um (the widest entry of its width table)
     - 0.544 um
     - 5.4 um
   * - M8
     - 2.0 um (its maximum width in the LEF)
     - 1.6 um
     - 10.8 um
   * - M9
     - 2.0 um (its maximum width in the DRC deck)
     - 1.6 um
     - 10.8 um

The first routed run had M7 at a 10.8 um pitch and 1.6 um straps on M8 and
M9; sign-off read a static drop of 3.1% on VDD and 2.4% on VSS against the
2% limit, worst at the macros. The current flows from the bumps along M9 and
M8 before it spreads down, so those layers and M7 were made stronger. A
second run with 5.0 um M9 straps read 1.69%, but the DRC deck limits M9 to
2.0 um (rule M9.W.5), so M9 now has twice the straps at 2.0 um.

Supply feed points
------------------

The block's supply pins are its M9 straps, which run upright in pairs: a VSS
strap and a VDD strap 3.6 um to its right, the pairs 10.8 um apart. The block
relies on the chip's micro-bump array over it, which the chip must provide as
follows:

- bump columns 43.2 um apart, each midway between a VDD strap and the VSS
  strap 7.2 um to its right;
- bump rows 35 um apart, centred on the core (four rows over the block);
- VDD and VSS alternate along each column and from column to column, so that
  each rail has one bump per 43.2 by 70 um, staggered (10 VDD and 10 VSS
  bumps over the block);
- each bump has a 16 um pad that lands on the two M9 straps of its rail
  under it, whichever rail it carries.

Sign-off feeds each rail at three points on each strap under a pad: the
pad's row and 6 um either side. The static drop analysis rests on this model,
and a bump array that lands fewer straps or fewer bumps gives a larger drop.

In run first-pass-3 the bump columns stood over a VDD strap and the rows were
40 um apart. A VDD pad then landed on one strap and a VSS pad on two, with 8
VDD and 7 VSS bumps, and sign-off read 1.99% on VDD and 1.33% on VSS. On the
first-pass-3 layout the symmetric feed reads 1.43% on VDD and 1.53% on VSS
(sign-off's ``ir`` check alone), which leaves margin under the 2% limit for the
macro power, an estimate (2.0 and 0.8 mW a macro). Columns midway at the
40 um row pitch read 1.75% and 1.33%, and columns over a VSS strap read
1.75% and 1.58%. On the closed layout of run closure-3 sign-off reads 1.50%
on VDD and 1.57% on VSS, under the plan's 1.8%.

``flow/lib/power_sources.tcl`` computes the points from the floorplan
database and writes ``signoff/ocmulgee_sdfec.power.toml``, which the sign-off
configuration includes; ``make power-sources-check`` fails when the committed
table is not the floorplan's.

Keep-outs
---------

Hard placement blockages fill the narrow gaps behind the macros, where rows
would be too short for taps. Partial (50%) blockages over the channels keep
global placement from filling them with logic before the slice columns; they
are removed before detailed placement.
