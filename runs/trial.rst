Trial placement
===============

Run ``trial`` is ``make test`` (the CI command) from a clean clone of commit
ee384a2, NLRP 3, 8 threads. It synthesizes, floorplans, places the slice
registers, places globally and in detail, and then runs ``signoff --early``
and the floorplan check. The pictures and excerpts in ``runs/trial/`` come
from it, except the density and congestion pictures, which ``make heatmaps``
drew from the same database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - trial_n4 (6ef911d, NLRP 4)
     - trial (ee384a2, NLRP 3)
   * - cells at synthesis
     - 78,344
     - 61,643
   * - cells after placement (taps, tree and hold cells not yet counted)
     - 75,399
     - 59,481
   * - worst setup slack, ``clk``, after repair
     - +91.5 ps
     - +119.3 ps
   * - worst setup slack after global route
     - +38.5 ps
     - +96.1 ps
   * - global route overflow
     - 0
     - 0
   * - SLVT share
     - 0%
     - 0%
   * - core, utilization after placement
     - 31,445 um2, 52.95%
     - 27,597 um2, 53.12%
   * - slice registers off their sites
     - 0 of 768
     - 0 of 768
   * - ``signoff --early``
     - PARTIAL, no failure
     - PARTIAL, no failure

The first clean run (``trial_n4``) placed the NLRP 4 design, because the top
Makefile set ``NLRP ?= 4`` ahead of the flow's own default. The Makefile now
defaults to 3, and ``trial`` is the run of record.

Worst paths
-----------

Timing is at SS with 5% derates and 30 ps uncertainty, clocks ideal. In both
runs the worst ``clk`` paths start at the pending-block table in the stream
control (``u_ctrl/entry_valid_q``), go through four levels of AND gates that
decide which stream owns each bank in the next cycle, and fan out through a
buffer tree to the 128 write-data mux selects and the address register of a
bank. The crossings (``path delay`` group) keep more than 600 ps of their
1,000 ps bound. ``runs/trial/worst_paths.txt`` holds the excerpt.

The fix planned for the clock-tree run is to register each bank's stream
select one cycle earlier beside the bank, so that the fan-out starts at a
flop; the schedule is known a cycle ahead, so this costs no latency.

Congestion and density
----------------------

Global route finds no overflow on any layer. The guide demand is highest in
the two channels between the banks and at the lower corners of the macros
(``runs/trial/4_place_congestion.png``). Cell density peaks at about 0.65 in
the row engine's region and the south logic
(``runs/trial/4_place_density.png``).

Not run
-------

Scan stitching, clock tree, hold repair, routing, parasitics, power, IR drop
and the full sign-off run were not run.
