Run 22: the release 1.2 change on release 1.1's final database
===============================================================

What was run
------------

The change file ``eco/saturated.tcl`` through ``flow/scripts/spare_eco.tcl`` on the
working build's ``build/mld/final.odb``, whose MD5 sum is release 1.1's
(``73ece4d6bcd8496a4d1c9e0b0dd982d0``, the same as run 21's; ``make base-check``).

- 22a, 4 threads, scratch folder: the first change file, with scan hosts in chain 5 only.
  Stopped by the router: ``[ERROR DRT-0155] Guide in net _000123_ uses layer M6 (12) that
  is outside the allowed routing range [M2 (4), M5 (10)]``.
- 22b, 4 threads, scratch folder: as 22a, with the layer range capped for global routing
  only. 0 router markers, 2,080 s. Judged by ``signoff run --only
  equiv,rtl,structure,crossings,frozen`` on a scratch configuration that names its files.
- 22c, 8 threads, ``make eco-final``: the scan hosts moved to chains 5 and 6. Routed
  with 0 markers in 1,122 s, then stopped in the stage's own report (``can't use
  non-numeric string as operand of "/"``, the wire length), and make deleted its outputs.
- 22d, 8 threads, ``make eco-final`` at ``7e0cea8``: the lane 0 overflow net corrected
  (below). 0 router markers, 1,417 s; its views were committed at ``bac5ca5``. Run 23
  signed it off and found one fanout over the limit (below).
- 22e, 8 threads, ``make spare-eco`` into a scratch folder at the change of ``762ca83``:
  ``SATURATED``'s flip-flop takes another scan enable net. 0 router markers, 1,379 s. Its
  outputs were copied into ``build/mld/eco``, and its views are the committed
  ``views/eco/`` (``762ca83``); run 25 signs it off.

Diagnosis and fixes
-------------------

DRT-0155 (22a). The detailed router reads every net's guide, and the base's other nets
have guides on M6 and M7. The stage now caps the layer range for global routing of the
touched nets only and gives the router the base's range back; a check after routing
holds every touched net at M5 and below (22b and 22d: all at or below M5).

equiv (22b). ``FAIL equiv 5 of 6 items passed ... 2 of 9075 registers' next states differ
from the synthesised netlist: u_regs.irq_level_reg, u_regs.read_value_q[4]_reg``, with
``u_regs.status_saturated_reg`` and ``spare_g10_sdfhx1_1`` left without a partner, while
``u_regs.irq_enable_saturated_reg`` was paired with ``spare_g10_sdfhx1_2``. A scratch
copy of the synthesized netlist with the two registers named as the spare flip-flops
gave ``1 of 9076 registers' next states differ ... spare_g10_sdfhx1_1``: the
saturation register's next state itself differed. A miter of that register's input cone
in the two netlists (Yosys ``sat -prove``, registers as free inputs) found a model, and
its cone in the changed layout read lane 0's ``issue_sum`` bits 24 to 31 only: the net
``_049319_`` that the change file named as lane 0's inverted ``overflow`` is the part for
the shifted sum's high bits. The rounding carry into bit 24 (a shifted sum of all ones
rounding up) enters one gate later, at ``_049320_`` and its buffered copies ``net4227``
and ``net4228``. ``scripts/eco_nets.py`` had passed the wrong net because its patterns
never reached the carry: they were built a factor of two below the threshold. Its
patterns now put 40% of the taps at the threshold with the rounding bit and the bits
below it random; it then fails ``_049319_`` (``eco_nets: FAIL overflow0_n = _049319_
does not carry !overflow0``) and names ``net4228`` for lane 0 (lane 1's ``net4230`` was
right). The same miter proves the next states of the two new registers, ``irq_level``
and read data bits 0, 1 and 4 on the corrected edit (without routing).

Fanout (22d, found by run 23). The spare flip-flop of ``SATURATED`` took the scan enable
net of its chain 6 host, ``net8563``, which already drove 32 pins: ``fail
fanout/shift/SS: 1 pins over; worst fanout8573/Y 33 (at most 32)``, at every corner of
the ``shift`` mode. Scan enable nets all come from ``scan_en``, so the flip-flop now
takes ``net8498``, the scan enable of its chain 5 neighbour ``read_value_q[14]``, which
drove 26 pins and drives 28 with both new flip-flops. The change file names it, and
``spare_scan`` takes a scan enable net by name.

The wire length (22c). ``dbWire getLength`` does not return a number in this build;
the stage sums its wire's segments point to point.

Figures of 22d (the stage's own extraction)
-------------------------------------------

- ``timing spare_eco SS setup: worst slack 10.1 ps``, ``FF hold: worst slack 9.4 ps``
  (the stage's extraction; the sign-off's figures are in the release run's record).
- 59 nets routed again; every one on M5 and below.
- The new path from lane 0's overflow: ``net4228`` setup slack 35.8 ps before, 24.2 ps
  after (the worst path through it is now the new one, into ``status_saturated``).
- New nets: ``eco_saturated_n`` 60.4 um, ``eco_enable_n`` 54.8 um, ``eco_id`` 52.2 um,
  ``eco_id_n`` 51.9 um, ``eco_reset_n`` 51.8 um, ``eco_status_read`` 51.8 um,
  ``eco_clamp_event_n`` 48.3 um, ``eco_read0_d`` 42.0 um, ``eco_read1_d`` 40.0 um,
  ``eco_read4_d`` 39.4 um, ``eco_irq_d`` 38.3 um, the other eleven under 4 um.
- Scan: chains 5 and 6 of 1,281 flip-flops, chain 0 of 1,279, the other four 1,280, and
  86 in ``pclk`` (``scan_shift.py --spread 2`` on the edited netlist, every chain
  shifted with 0 mismatches).

22b's tapped nets, for the base paths through them (``make eco-taps`` on 22b, flow
extraction): the largest moves were ``_039245_`` (``granted_read``, to
``read_value_q[2]``) -78.3 ps at SS, ``_008303_`` (``state[4]``) -50.8 ps and
``_038775_`` (``hit_low``) -44.4 ps, since each of those nets now runs to groups 13 or
20; every one kept more than 170 ps of setup slack. The release run's record gives
22d's figures.

The bench change, seen failing
------------------------------

The bench and model change (``eco/bench.patch``) was run on the changed RTL and on
scratch faults of it, each through the twelve runs as the sign-off builds them and again
with the bound assertions (``make eco-invariants``). Each fault and what caught it:

.. list-table::
   :header-rows: 1

   * - fault in a copy of the changed RTL
     - caught by
   * - ``SATURATED`` set by the output clamp alone
     - ``saturation``: "STATUS after the swath: expected 00000012, read 00000002"
   * - the clear wins over a set in the same cycle
     - the assertion ``saturated_set_wins`` only; the twelve runs pass (Known weaknesses)
   * - ``ID`` left at 0x4D4C4401
     - all twelve runs: "register 000: expected 4d4c4402, read 4d4c4401"
   * - ``irq`` without the new enable
     - eight runs: "irq (DONE) raised with 30 output beats ... outstanding"
   * - ``SATURATED`` set only after ``DONE``
     - ``saturated_before_done`` in eight runs; the bench: "register 008: expected
       00000000, read 00000010"
   * - lane 0's input events only
     - the pixel 1 case of ``saturation`` (expected 12, read 02)
   * - the sign term of the low clamp dropped
     - the most negative sum case (added for it; the first form of the test let it pass)
   * - the rounding-up clamp dropped
     - the 65,535.5 case
   * - a clamp flagged at exactly 65,535
     - the limits case (expected 02, read 12)
   * - the rounding carry to 2^24 dropped
     - the 2^25 - 1 case
   * - ``IRQ_ENABLE[4]`` not reset, ``SATURATED`` not reset
     - the core reset trials: "register 00c ... read 00000010", "register 008 ... read
       00000010"
   * - the input event not qualified by ``issue_valid``
     - the limits case and the registers run; ``saturation_in_swath``

A first form of the RTL change registered each lane's events on the free clock without
a reset. A one-cycle core reset during saturating taps then set ``SATURATED`` in the
first cycle after the reset (``BENCH FAIL ... register 008: expected 00000000, read
00000010``, and ``saturation_in_swath`` fired). The committed change forms the event
combinationally and takes it at the end of its cycle; it passes. On the committed
change: the twelve runs, coverage and mutants pass (``make ci``, whose rehearsal on a
clean clone of ``7e0cea8`` with an empty home took 21 minutes 52 seconds beside an 8-thread
route), and the base RTL with the base bench still passes its twelve runs.
