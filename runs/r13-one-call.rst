Release 1.3: one make call beside a kept build folder
=====================================================

Run ``r13-one-call`` checks that ``make r13-signoff-release`` reaches its
sign-off in one call, and that a fresh checkout beside a kept build folder
reruns only what is missing or what changed in content. In the release run
``release-1.3`` (runs/release-1.3.rst) that call had stopped in the power
breakdown for want of 1.0's idle-power outputs, and went on after ``make
idle-power``; the flow has named that dependency since commit c7cb6a5.

This is not a run from an empty build folder: the layouts are those that
the release run built, and no layout stage ran here. A call from an empty
folder builds 1.0 and then 1.3, one detailed routing after the other, in
more time than was left for it.

Set-up
------

- A clean clone of commit 49fc286, every make call in a bare environment
  (``env -i``, an empty HOME) at ``FLOW_THREADS=8``, on 2026-12-27.
- Its build folder: a copy (``rsync -a``, dates kept) of the release run's,
  made at commit 7f98017. From it were removed ``build/flow/power`` (1.0's
  idle power, which the release run's call had lacked) and the earlier
  sign-off folder.
- Since commit c22effe the Liberty copies carry a digest
  (``lib/unpacked.digest``). The release run's folder predates it, so the
  two digests were written beside the copies, with the content that the
  flow writes and a date before the copies', as a folder built by the
  current flow holds them. Without them the copies, and each synthesis
  after them, would have run once more.
- The hand-off steps and the idle-power steps got digests in commit 0e60449;
  the kept folder has none, so each of those steps ran once.

The call
--------

``make r13-signoff-release FLOW_THREADS=8`` ran from 01:08 to 02:49 UTC
(101 minutes) and ended with status 0. ``r13-one-call/r13-one-call_steps.txt``
lists every line of its log that names a layout stage, an idle-power
result, a hand-off step, a source copy or a check's verdict
(``take_lines.sh`` took both files from the log):

- The 1.1 and 1.3 source copies were made again: their digest holds every
  copied file, and ``tb/`` has a new folder (the phase-rule test). The RTL
  they hold is unchanged, so no synthesis ran.
- No layout stage of 1.0 or 1.3 ran (no ``flow:`` or ``lp:`` line): each
  stage's digest equalled its kept one, although every file of the checkout
  had a new date.
- The flush test on 1.3's final netlist passed, and failed on every broken
  chain.
- 1.3's idle power (new digests) and 1.0's (removed) were simulated and
  reported; the power breakdown and its self-test ran (the self-test's line
  quotes the failure that it expects on its bad list).
- The hand-off views were written again (new digests), and the check,
  the GDS check and the check's self-test passed. The GDS is
  e03e3c26..., r13-dev-1's.
- ``signoff run signoff/ocmulgee_sdfec_r13.toml --release --out
  build/signoff-r13-release`` ended SIGNOFF PASS, 30 checks passed,
  ``rebuilt`` 5 of 5, ``frozen`` 4 of 4, ``goals`` 4 of 4 and ``record`` 19 of
  19; ``lock`` was not applicable, as in the release run, since the clone
  has no locked limits beside it (``r13-one-call/r13-one-call_signoff_lines.txt``).

What it shows and what it does not
----------------------------------

One call now goes from the kept layouts to SIGNOFF PASS, with 1.0's idle
power built inside the call. A call from an empty folder, which also builds
both layouts, has not been run since commit c7cb6a5.
