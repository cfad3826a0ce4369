Runs 23 to 25: sign-off of the release 1.2 change
=================================================

Run 23: ``make signoff`` on the working build at ``bac5ca5``
-------------------------------------------------------------

The working build holds run 20's base (its ``final.odb`` has release 1.1's sum, so the
base stages did not run again) and run 22d's change. ``make signoff`` checked the base's
sum, proved the tapped nets' functions, synthesized the changed RTL, built the views
and ran ``signoff run signoff/eco/mld.toml --record`` and the project's checks.

- ``SIGNOFF FAIL mld (not signed off): 30 passed; failed: electrical``:
  ``fail fanout/shift/SS: 1 pins over; worst fanout8573/Y 33 (at most 32)`` (and at TT
  and FF). The spare flip-flop of ``SATURATED`` had taken the scan enable net of its
  chain 6 host, which drove 32 pins already (``r22_saturated_eco.rst``, Fanout).
- Every other check passed, ``equiv`` 6 of 6 and ``rtl`` 7 of 7 among them, and the
  faults check 4 of 4 on the changed sources and layout. Setup +10.13 ps.
- Every project check passed: the base check, the tapped nets, the bound invariants on
  the changed RTL (12 of 12), scan shift (8 chains, 9,047 flip-flops, 0 mismatches),
  reset-X on the changed netlist, the clock report (8,961 registers), the loop, the
  spares, the new paths, the DRC windows, the tapped nets' paths and the views.

Run 24: a clean clone of ``bac5ca5``, ``make signoff``, stopped after the base check
------------------------------------------------------------------------------------

Cloned into an empty folder whose ``build/`` is a plain folder, started at 08:12 at 8
threads beside runs 22e and 23. The base stages ran from synthesis to ``final.odb`` in
98 minutes, and the base check read::

    base_check: committed 73ece4d6bcd8496a4d1c9e0b0dd982d0 (eco/base_final.md5)
    base_check: built     73ece4d6bcd8496a4d1c9e0b0dd982d0 (build/mld/final.odb)
    base_check: PASS build/mld/final.odb has the committed sum

This is release 1.1's final database (run 21, and the rebuild of ``cdadb7e``), rebuilt
from the files of the change's commit. The run was stopped in the change stage, since
run 23 had found the fanout fault in that commit's change; it is not a sign-off.

Run 25: ``make signoff`` on the working build at ``762ca83``
-------------------------------------------------------------

The working build with run 20's base and run 22e's change (copied into
``build/mld/eco``; ``make`` took it as built), at 8 threads. ``make signoff`` ran from
09:32 to 10:31 beside run 24's base stages, and exited 0.

- ``signoff run signoff/eco/mld.toml --record``: ``SIGNOFF PASS mld: 31 passed; not
  applicable: antenna, levels, record`` (``r25_signoff_excerpt.txt``). It wrote its
  figures into ``runs/signoff.csv``.
- ``frozen`` 11 of 11 (base layers, pins, outline; M6 to M9 and V5 to V8 held):
  ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` 0, 62 nets
  routed again. ``equiv`` 6 of 6 against the changed RTL's netlist, ``rtl`` 7 of 7
  against the changed RTL (694 of 28,479 points on 20,000 random cycles, the detector's
  squares, as in release 1.1). ``electrical`` 19 of 19. ``faults`` 4 of 4 on the changed
  sources and layout. ``rebuilt`` 5 of 5 against ``views/eco/``.
- Setup +10.389 ps at SS (release 1.1: +11.877 ps), on the same path,
  ``u_resample.mac_tap[2]_reg`` to ``u_resample.issue_sum[1][21]_reg``; none of its nets
  was touched. The new nets to groups 13 and 20 run through the area of the
  ``issue_sum`` registers, and the extraction gives its nets more coupling there.
  Hold +9.327 ps at FF (+9.547 ps).
- Project checks, all PASS: base check; tapped nets (12 of 12 named nets carry their
  functions, and a wrong one fails); bound invariants on the changed RTL, 12 of 12;
  scan shift, 8 chains (1,279, 1,280 four times, 1,281 twice, and 86 in ``pclk``),
  9,047 flip-flops, 0 mismatches; reset-X on the changed netlist; clock report, 8,961
  registers, insertion 271.6 and 185.8 ps, skew 71.2 and 48.7 ps, stream port registers
  -27.0 to +12.1 ps at SS, SLVT 3.7%; loop +14.3 ps; spares, 34 groups, 490 free gates
  and 66 free flip-flops, reach 25.9 um; views equal to the sign-off (setup 10.389 ps,
  hold 9.327 ps) with the abstract over the outline.

``signoff run signoff/eco/mld.toml --release`` followed on the same working build
(run 25r, into ``build/signoff-eco-release``, 10:33 to 11:16): ``SIGNOFF PASS mld: 32
passed; not applicable: antenna, levels``, with ``record`` 18 of 18 against run 25's
``runs/signoff.csv`` and ``faults`` 4 of 4. This is the release bars on the working
build, not the release run, which starts from a clean clone.

New paths (``make eco-paths`` on the sign-off's parasitics), worst slack:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - into the new flip-flops and moved pins
     - from the new flip-flops
   * - ``func`` SS
     - setup +22.9 ps (``cfg_shift[1]`` through lane 0's overflow into ``SATURATED``),
       hold +90.7 ps
     - setup +505.3 ps, hold +91.9 ps
   * - ``func`` FF
     - setup +408.5 ps, hold +39.1 ps (the scan input of ``IRQ_ENABLE[4]``)
     - setup +680.2 ps, hold +44.1 ps
   * - ``shift`` SS
     - setup +9,134.0 ps, hold +90.7 ps
     - setup +9,616.4 ps, hold +91.9 ps
   * - ``shift`` FF
     - setup +9,519.6 ps, hold +39.1 ps
     - setup +9,791.3 ps, hold +44.0 ps

Base paths through the tapped nets (``make eco-taps``, the flow's extraction of the base
and of the change): 80 of 80 figures of the 20 tapped nets moved by 1 ps or more. The
largest setup moves at SS: ``granted_read`` (``_039245_``) -79.3 ps to 253.3 ps,
``state[4]`` (``_008303_``) -50.7 ps to 323.0 ps, ``hit_low`` (``_038775_``) -45.7 ps to
173.8 ps, ``issue_valid`` -34.0 ps, ``config_select_q[3]`` -33.8 ps, ``total_valid``
-31.9 ps; each of those nets now runs 25 to 45 um to groups 13 or 20. Lane 0's
overflow net ``net4228`` -5.1 ps to 35.1 ps, lane 1's ``net4230`` -3.3 ps to 113.8 ps.
Hold moved up by the added wire in every case.

DRC windows (``make eco-drc-windows``): the sign-off's DRC read 62 of the die's 308
windows; 36 of the 58 routed nets have a wire box that overlaps one of them. The other
22 lie in no window read, among them every net inside group 10 (``eco_input_event_n``,
``eco_event``, ``eco_clear``, ``eco_hold``, ``eco_saturated_d``, ``eco_enable_mux``,
``eco_enable_d``), the clock leaf ``clknet_leaf_6_clock_free_7_out``, and groups 15's and
20's short nets: the sign-off's DRC did not read their metal, and the router's own
markers (0) were the only check there.

CI
--

A clean clone of ``9b260de`` ran ``.ci/run`` with an empty home beside the working build's
``--release`` run: it passed in 17 minutes 44 seconds, the bench, coverage, mutants and the
new planted faults on the changed RTL among its parts (``make ci-eco``).
