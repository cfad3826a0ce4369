Run 15: the first whole sign-off run
====================================

``signoff run signoff/mld.toml`` ran whole, in both modes, on run 14's routed
database with fill (commit ``1449e29``'s final stage, before any ECO). It took 46
minutes at ``-j 4`` and ended ``SIGNOFF FAIL``: 22 checks passed and 7 failed. This
record keeps what each failure showed and the fix that followed.

.. list-table::
   :header-rows: 1

   * - check
     - what the run printed
     - cause
     - fix
   * - crossings
     - 79 crossings with no ``[[crossing]]`` entry
     - the entries named RTL signals (``u_apb.req``), the netlist has registers
       (``u_apb.req_reg``)
     - entries renamed (``f851ad9``); ``--only crossings`` then passed 8 of 8
   * - electrical
     - 22 pins over the 320 ps slew limit, worst 1.84 ns at
       ``u_detect.real_square_high[1]_reg/D``
     - one ``TIELOx1`` (synthesis keeps one tie cell for each constant) drove 50 pins
       spread over the block, 190 fF
     - the ECO gives each load its own tie cell (``repair_tie_fanout``)
   * - slack
     - setup ``func``/SS -18.9 ps, ``merge_bank_select[1]_reg`` to
       ``merge_data[21]_reg``, 32 endpoints; hold ``shift``/SS, TT and FF down to
       -77.8 ps from ``scan_en`` to 139 to 287 ``SE`` pins
     - a weak ``INVx1`` on the bank select drove 14.8 fF with a 163 ps slew; in shift
       mode ``scan_en`` is timed against ``pclk`` too, whose tree is 56 ps deep at FF
       against 170 ps for ``clk``
     - the ECO repairs setup with a 10 ps margin on extracted parasitics, and hold
       with the shift constraints too
   * - clocks
     - clock slew 78.9 ps at TT at ``u_apb_reset.rst_n_reg/CLK`` (limit 60 ps)
     - the register sat 93 um from its leaf buffer
     - the ECO gives registers more than 50 um from their leaf buffer a buffer among
       them
   * - routing
     - one M4 spacing marker between ``u_line_buffer.g_macro[0]``'s lowest pin and
       ``g_macro[1]``'s obstruction at (10.508, 94.104) um
     - the two line buffers abutted
     - the floorplan puts two halos between them (``fa3cb2b``)
   * - rtl
     - 8 registers differ and 958 have no partner by name
     - synth's memory passes had merged the write ports of two banks' address
       registers into 16-bit words, named ``bank_address[0..1][0..15]``
     - register arrays are mapped to registers before ``synth`` (``21aa7c3``)
   * - record
     - ``runs/signoff.csv`` has no row
     - no run had been recorded
     - recorded from the next whole run

Checks that passed: lock, size, structure, design, equiv, lvs, placement, macros,
grid, power, ir, drc, parasitics, corners, constrained, exceptions, sdc, bench,
gatesim (24 of 24 runs on both netlists), coverage, mutants (4 survivors, as before)
and goals (``bench_line_cycles`` 256). The run's figures:

.. code-block:: text

   synth_cells=62452 die_area_um2=30039 core_area_um2=28292 cell_area_um2=9628
   wire_length_um=3.5047e+05 power_mw=76.675 setup_slack_ns=-0.018898
   hold_slack_ns=-0.077837 timed_endpoints=47147 exceptions=9

The static drop read 2.02% on ``VDD`` and 1.67% on ``VSS`` at 76.7 mW (TT, the
workload run), fed at the 54 points of each rail under the bump pads. The deck ran
on 62 of the die's 308 windows and found nothing beyond the 17 rules that stock blocks
break. Power and drop rest on the macros' stated power (estimates).
