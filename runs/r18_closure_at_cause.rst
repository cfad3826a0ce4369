Run 18: each violation class fixed at its stage
================================================

Run 17 signed off, but three classes of violation were fixed in the ECO stage, far from
where they arise: tie cells that drive many pins, clock sinks far from their leaf
buffer, and shift-mode hold on ``scan_en``. The ECO also destroyed every wire and routed
the block again, and the constraints set no design-rule limits. Run 18 is the working
build of commit ``a82e439``, which moves each class to its stage, adds the limits and
makes the ECO incremental. Synthesis to placement ran once; the tree stage ran four
times while the tree changes below were made, and global route, detailed route and the
ECO once each from the committed scripts. Flow at 8 threads.

Design rules
------------

Both mode SDCs now set ``set_max_transition 320`` (the end of the kit's characterised
slew tables), ``set_max_transition -clock_path 60`` (the sign-off's limit at the
registers, held at every corner rather than at typical only) and ``set_max_fanout 32``
(32 inputs load a net with about 20 fF, near the 23 fF of the kit's smallest drivers).
After placement no signal net drove more than 32 inputs but ``scan_en`` (9,066 pins),
which the functional SDC holds constant there. The tree stage, which frees it for
repair, buffered it with 361 buffers, and after detailed routing no net drives more
than 32 inputs.

Ties
----

Placement now runs ``repair_tie_fanout`` after global placement: 114 tie cells, each
driving one pin. Before, one ``TIELOx1`` drove 50 pins across the block with 1.8 ns of
slew until the ECO split it.

Clock tree
----------

The first tree runs showed three causes of clock slew over 60 ps:

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - ``u_reorder.u_buffer.u_macro/rclk`` and ``wclk``, 74 ps at SS routed (run 17)
     - both 25 fF pins on one ``BUFx6f``
     - a branch buffer for each macro clock pin
   * - 16 ``u_reorder`` registers, 92 ps at SS at global route
     - the tree builder left their leaf buffer 25 um away, across corner-turn bank 0,
       outside the 4.7 um channel that holds them
     - leaf buffers more than 10 um from the centre of their registers move there
       (8 moved)
   * - ``clock_trunk_*/A``, 60 ps at SS routed (run 17), 69 ps at global route with an
       ``x24`` first buffer
     - the first branching buffer drove the whole first H, 240 um of wire
     - buffers at the first three branching levels (``CLOCK_TRUNK_LEVELS = 0 1 2``)

One register of the line buffer's gated branch lay more than 80 um from its leaf
buffer. The ECO used to hang such registers behind a new buffer. Done in the tree
stage, that made the register the latest of the block, and levelling delayed every
other branch to it: 110 delay buffers and 331.8 ps of insertion at SS, against 7 and
290.6 ps. The register now gets a copy of its leaf buffer, fed from the leaf's input,
so it keeps the leaf's depth. The ECO adds no clock buffer.

.. code-block:: text

   clock tree: 2 clock pins over 60 ps: {clock_trunk/A 108.1} {clkbuf_0_pclk/A 85.5}
   clock global: 2 clock pins over 60 ps: {clock_trunk/A 74.9} {clkbuf_0_pclk/A 68.0}
   clock route: sinks slew 55.4 ps at u_line_buffer.read_valid[1]_reg/CLK over 8968 pins
   clock route: tree slew 53.1 ps at clock_trunk/A over 1900 pins
   clock route: 0 clock pins over 60 ps:

The two pins left over 60 ps before routing are the inputs of the root wires of
``clk`` and ``pclk``, whose placement and global-route estimates run high: in run 17
the same pins read 74.7 and 62.0 ps at global route and 52.8 and under 40 ps routed.

Shift mode
----------

``repair_stage`` in ``flow/scripts/corners.tcl`` is the one repair procedure. After the
functional repair it reads the shift SDC, frees ``scan_en`` and repairs hold against
both clocks. The tree stage inserted 12 buffers there, global route and the ECO none.
The ECO's own copy of this handling is gone.

ECO
---

The ECO repaired on the route stage's SPEF and routed only the nets it changed. Its
old full re-route came from extracting parasitics in its own session: extraction
rewrites the routed wires in memory, and a 20 um window of the routed block went from
0 to 1,165 router markers, most of them shorts on M6. On run 17's block the new stage
added 167 hold buffers, changed 335 nets and routed 336, with 166 markers after the
router's first pass and none after four (15,658 after the first pass of the full
re-route). The router still runs pin access over the whole block and two passes over
the die, so the stage is not faster.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup SS (ps)
     - hold FF (ps)
     - repair and note
   * - placement
     - 
     - -0.37
     - 
     - ideal clocks; 199 port buffers, 114 tie cells, 11 buffers for slew; 37 buffers and
       59 resized for setup
   * - clock tree
     - 477
     - -0.7
     - +8.5
     - 8 leaf buffers moved, 1 leaf copy, 10 delay buffers; 361 buffers for ``scan_en``;
       2,130 hold buffers (functional) and 12 (shift); insertion 300.3 / 212.6 ps, skew
       68.4 / 46.1 ps, estimated
   * - global route
     - 453
     - -2.2
     - +10.0
     - no overflow, 17.0% of the resources; 882 resized, 15 buffers, 48 hold buffers
   * - detailed route
     - 1,834
     - +7.4
     - +4.4
     - no marker; extracted; insertion 254.9 / 175.5 ps, skew 66.4 / 46.2 ps
   * - ECO
     - 1,077
     - +11.7
     - +7.7
     - 147 hold buffers, 1 cell resized, none in shift mode; 298 nets changed, 299
       routed, 197 markers after the first pass, none after four; no clock buffer

Against run 17 the ECO took 1,077 s instead of 2,342 s, since the router now keeps the
wires of every net that the repair left alone. Setup at SS is the same (+11.7 ps).
Hold at FF is 0.7 ps lower (+7.7 against +8.4 ps): the ECO repairs hold to a 10 ps
margin on its own extraction, and the last endpoints land a little differently. The
insertion delay at SS after routing is 13 ps longer (254.9 against 241.9 ps), the cost
of the trunk's added level of buffers.

Skew
----

After the ECO the skew over every sink at SS is 66.4 ps on the flow's extraction
(run 17: 67.3). The late end is a register, ``u_regs.window_table[456]_reg`` at 254.9
ps, and the early end the clock pin of corner-turn bank 0 at 188.5 ps. The macros are
clocked ahead of the registers on purpose: levelling sets them 20 ps
(``CLOCK_MACRO_ADVANCE``) before the registers' 40 ps window (``CLOCK_SKEW_TARGET``),
because the banks' read data starts the accumulate loop, the block's closest setup
path. The macro pins therefore set the skew. Each picosecond less of advance widens
the skew margin by up to a picosecond and takes as much from the loop's setup slack;
a narrower register window moves only the late end and costs delay buffers. The
sign-off figure, on the sign-off's own extraction, is in run 19's record.

Not checked in this run
-----------------------

The whole sign-off did not run on this build. Two partial runs did, on its final
database: ``--only slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,corners,parasitics``
passed every group (setup +11.661 ps, hold +7.698 ps, the SDCs' design rules met), and
``--only routing,drc,lvs,grid,macros,placement,ir,power,goals`` passed every group but
goals, which needs the bench's figures and so cannot pass alone. Run 19 is the whole
sign-off of the same scripts from a clean clone.
