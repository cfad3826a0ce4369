Runs 30 to 32: the clock trunk's input slew, release 1.4
========================================================

A sign-off run from a clean checkout of ``4a7c56f`` (release 1.3's layout), not made
on this machine, gave two items over the SDC's clock-path slew limit
(``set_max_transition -clock_path 60``), at one pin, in both modes, at SS::

    mld:electrical:slew/func/SS: 1 pins over; worst clock_trunk/A 0.06134 ns (at most 0.06)
    mld:electrical:slew/shift/SS: 1 pins over; worst clock_trunk/A 0.06134 ns (at most 0.06)

The sign-off command on this machine had passed release 1.3: its ``electrical`` items
held every pin to the 320 ps data limit, and its ``clocks`` item held the 9,121 register
clock pins to 60 ps at typical. Neither held the clock tree's own inputs to the SDC's
clock-path limit at SS.

Run 30: release 1.3 rebuilt, the miss seen
------------------------------------------

A worktree of ``4a7c56f`` (stage inputs equal to ``4d62803``'s) ran ``make final`` at 8
threads from the same placed database as run 31. Its final database has release 1.3's
MD5 sum ``77bb7defe498e7d93baf0e537b7b88da``. The flow's own final log had printed the
pin, but no stage stops on it::

    clock final: tree slew 61.3 ps at clock_trunk/A over 1941 pins
    clock final: 1 clock pins over 60 ps: {clock_trunk/A 61.3}

``signoff run signoff/mld.toml --only parasitics,electrical,clocks -v`` on that build
passed (``slew/func/SS: 0 pins over; worst output10823/A 0.3129 ns (at most 0.32)``;
``slew/func/TT: 55.342 ps (at most 60) ... 0 of 9121 pins over``). ``make clock-report``
with the clock-path slew added in ``55512f2``, on that sign-off extraction, failed::

    clock_report: clock-path slew 61.3 ps at clock_trunk/A, worst of 10985 pins on 1166 clock nets, limit 60 ps
    clock_report: FAIL slow clock-path slew over 60 ps at 1 pins: {clock_trunk/A 61.3}

and read 58.7 ps at the same pin at FF. Its other figures equal run 29's (insertion
280.1 ps, skew 73.4 ps at SS).

Cause: the trunk's root buffer stands at the clock pin in the southwest corner and, with
a repeater every 200 um (``CLOCK_TRUNK_SPACING``), drove the 145 um of minimum-width M6
and M7 wire to the centre buffer ``clock_trunk`` alone. The slew at the far end of that
wire was 107.7 ps on the tree stage's estimate, 77.6 ps at global route and 61.3 ps on
the routed extraction.

Fix (``55512f2``)
-----------------

* ``CLOCK_TRUNK_SPACING`` 100 (``flow/backend.mk``): one repeater, ``clock_repeater_1``,
  halfway along that wire. ``doc/spec.rst`` (Clock) says so.
* ``make clock-report`` traces the ``clk`` and ``pclk`` networks from their ports
  through buffers, inverters and clock gates' clock pins, and fails on any input pin
  over ``CLOCK_SLEW_LIMIT`` (60 ps, the SDC's), or on a pin that the timer cannot find or
  time. ``make clock-report-fails`` sees it fail on the placed database (the clock port
  drives every sink there: 9,151 pins over).
* The views were rebuilt from the new layout and committed; the abstract is unchanged.

Run 31: the full run and its sign-off
-------------------------------------

``make place`` on the working build at 8 threads from an empty folder, 04:02 to 04:11,
then ``make final``, 04:12 to 05:05, beside run 30, which started from a copy of the
same placed database (the stages up to placement read nothing that changed):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - clock (flow's own extraction)
   * - tree, repaired
     - -0.4
     - +6.7
     - insertion 305.7 ps at SS (run 30: 303.2), skew 68.3 ps; one pin over 60 ps,
       ``clkbuf_0_pclk/A`` 95.3 ps on the placement estimate (run 30: that and
       ``clock_trunk/A`` 107.7 ps)
   * - global route, repaired
     - -1.5
     - +10.0
     - 0 overflow; 13 clock pins over 60 ps on the global-route estimate, worst
       80.2 ps at a register of the IFFT's stage 4 (run 30: 14, ``clock_trunk/A`` 77.6 ps
       among them)
   * - detailed route
     - +8.7
     - +3.5
     - 0 violations; no clock pin over 60 ps, worst tree pin ``clkbuf_0_pclk/A`` 47.5 ps
   * - ECO stage
     - +5.9
     - +8.2
     - 164 cells added, 331 nets routed again, 0 router markers
   * - sign-off
     - +5.897
     - +8.156
     - see below

Final database MD5 ``81c93af2c9f6455fcfa6020ce22143e7``. A first ``make signoff``
built the GDS and the views and started the sign-off command before the new views were
committed; its ``rebuilt`` check failed on the four changed views (488 and 445 entries
of the two timing models, and both constraint views), and the run was stopped there.
``make views-commit`` followed; the abstract is byte for byte the previous one, so the
pin table stands.

``make signoff`` at ``55512f2`` on that build, 05:22 to 06:07, rebuilt no stage and
ended ``SIGNOFF PASS mld: 30 passed; not applicable: frozen, antenna, levels, record``
with the lock compared and every project check passing (``r31_signoff_excerpt.txt``).
The project's clock report on the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - run 31, SS
     - run 31, FF
     - run 30 (release 1.3), SS
   * - clock-path slew, worst of 10,986 pins
     - 57.5 ps at ``u_ifft.g_stage[4].u_stage.line_real[1][9]_reg/CLK``
     - 55.6 ps, same pin
     - 61.3 ps at ``clock_trunk/A``
   * - ``clock_trunk/A``
     - 24.1 ps
     - 21.2 ps
     - 61.3 ps
   * - ``clock_repeater_1/A``, ``clock_root/A``
     - 23.2 ps, 14.0 ps
     - 20.3 ps, 7.5 ps
     - no repeater; 14.0 ps
   * - insertion
     - 287.8 ps
     - 195.2 ps
     - 280.1 ps
   * - skew
     - 72.1 ps
     - 49.3 ps
     - 73.4 ps
   * - stream port registers from the mean
     - -18.9 to +12.3 ps
     - -11.5 to +8.5 ps
     - -18.8 to +12.3 ps

The trunk pins' slews were read in a scratch OpenROAD session on the same database,
SDC and sign-off extraction (``get_property slew_max``); the rest are
``make clock-report``'s lines. The repeater adds 7.7 ps of insertion at SS. The worst
clock-path pin is now a register clock pin, which the sign-off's ``clocks`` check also
reads (55.1 ps at TT).

Other figures of run 31 (``runs/signoff.csv``): setup +5.897 ps (run 29: +3.774) from
``u_ifft.g_stage[3].u_stage.select_real[1]`` to ``g_eighth.first_real[28]``, hold
+8.156 ps at FF (+9.729) from ``u_corner_store.bank_address[1][0]`` into corner-turn
bank 1's ``addr_in[0]`` (an estimate, since it rests on the SRAM's typical-only view), accumulate loop +14.8 ps (estimate), IR drop 2.29% ``VDD`` and
1.64% ``VSS`` at 77.6 mW (estimate), SLVT 3.9%, scan chains 1,290 and 1,291 in ``clk``
and 86 in ``pclk`` with 0 mismatches, spares reach 25.9 um, views read equal to the
sign-off (8.156 ps hold at FF).

A CI rehearsal of ``55512f2`` (clean clone, ``.ci/run``, empty ``HOME``, 4 threads)
passed in 869 s.

The figures that it wrote into ``runs/signoff.csv`` were committed as ``01ca3eb``, with
the records, the layout picture and the documents. ``signoff run signoff/mld.toml
--release --out build/signoff-release -j 8`` then ran on the same build at ``01ca3eb``,
06:11 to 06:45, and ended::

    SIGNOFF PASS mld: 31 passed; not applicable: frozen, antenna, levels

with ``record`` 18 of 18 and ``lock`` 2 of 2.

Run 32: the trunk's comment
---------------------------

After ``01ca3eb`` the comment on ``CLOCK_TRUNK_SPACING`` in ``flow/backend.mk`` was
reworded to state the setting's reason rather than release 1.3's reading. The file is
an input of the tree stage and every stage after it, so a worktree of ``01ca3eb`` with
that file ran ``make final`` at 8 threads, 06:12 to 07:02, from copies of run 31's
synthesis, floorplan, grid and placement; every stage from the tree on ran again. Its
final database and netlist have run 31's MD5 sums (``81c93af2c9f6455fcfa6020ce22143e7``
and ``68f03bddbbb88275dcccf12c69cb3a2b``), so release 1.4's sign-off stands for the
changed file. The worktree, brought to ``84f6b07`` (which commits that file), then ran
``make signoff`` on run 32's build, 07:08 to 07:48: no stage was rebuilt, the sign-off
command ended ``SIGNOFF PASS mld: 30 passed; not applicable: frozen, antenna, levels,
record`` with ``rebuilt`` 5 of 5 (the views it built equal the committed ones) and the
lock compared, every project check passed with the figures of run 31 (clock-path slew
57.5 ps at SS), and the ``runs/signoff.csv`` it wrote equals the committed one. A CI
rehearsal of ``84f6b07`` (clean clone, ``.ci/run``, empty ``HOME``, 4 threads) passed
in 702 s.
