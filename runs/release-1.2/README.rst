Run release-1.2: sign-off lines and GDS checks
==============================================

Lines copied from run release-1.2's logs (runs/release-1.2.rst) by
``runs/release-1.2/take_lines.sh``, which greps them and says so in each
file's first line:

- ``release-1.2_signoff_lines.txt``: the check lines, the figures and the
  last line of each sign-off run: 1.0 (``make signoff``), 1.1 (``signoff
  run signoff/ocmulgee_sdfec_eco1.toml``), 1.2 (``make lp-signoff``, the
  ``--release`` run and the ``--record`` run);
- ``release-1.2_gds_checks.txt``: the lines of ``handoff-gds-check`` and of
  the scan flush tests of the three configurations;
- ``release-1.2_record_diff.txt``: what the ``--record`` run changed in the
  clone's tracked files (``git status --short`` and ``git diff``).

The layout pictures are those of the development builds (the GDS are the
same bytes): ``runs/closure/release-1.0_final_routed.png``,
``runs/release-1.1/release-1.1_final_routed.png`` and
``runs/lp-dev/lp-dev-7_final_routed.png``.
