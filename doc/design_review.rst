mld design review
=================

The plan was reviewed against the requirements and the specification's limits before
design work began, by working concrete cases through it. Each row gives the failing
case, its severity, the fix taken into the plan or the reason for none, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With a read-data register at the bank and a write-data register in the
       channel, a look-1 word is read at edge 0 and written at edge 7, against the
       5 cycles allowed.
     - cannot meet a requirement
     - The first pixel's update takes the bank read data in the same cycle, the merge
       register loads at edges 1 to 4 and drives the banks' write data, and the bank
       writes at edge 5. Reads fall on edges 0 mod 4 and writes on 1 mod 4. The merge
       logic is placed between the bank channels. A parallel four-lane add was
       rejected, because each pixel is its own update.
     - loop test on RTL and both netlists; the RTL assertion of the 5-cycle bound;
       the loop's own setup slack at SS after placement and at sign-off
   * - R2
     - A write raises its request, the core executes it, and ``rst_n`` clears the
       acknowledge before ``pclk`` samples it. The access ends with ``pslverr``
       although the window entry changed, or is executed twice after a long reset.
     - cannot meet a requirement
     - The responder is outside ``rst_n``, its acknowledge follows the synchronized
       request, it answers every request, and a request sampled in reset gets an
       error flag and no effect. ``pslverr`` comes only from that flag.
     - bench run of core resets during APB writes and reads, of one cycle and of
       many, at several phases, with an access in the first cycle after each reset
   * - R3
     - ``scan_en`` held constant in both modes, so no inserted enable is ever timed
       in both states.
     - cannot meet a requirement
     - ``scan_en`` is held at 0 by case analysis in ``func`` only; in ``shift`` it is a
       timed input with the 5 ns budget.
     - sign-off timing in both modes; the scan shift simulation through every chain
   * - R4
     - ``rst_n`` is sampled low at one edge and the registered ``s_axis_tready`` falls
       only at the next, so a beat offered between is accepted and lost.
       ``m_axis_tvalid`` stays high for the same cycle.
     - cannot meet a requirement
     - Both handshakes are gated by the retimed reset register.
     - bench run of a core reset in mid-stream, with an access in the first cycle
       after it
   * - R5
     - A unit idling behind its clock gate sees no edge during a synchronous reset,
       so from a random start its counters keep random values.
     - met only by luck
     - Every clock gate's enable is ORed with its domain's reset.
     - gate-level simulation from three random starts and all ones; the four-state
       reset simulation
   * - R6
     - With 80 ps of skew the mean arrival is near 300 ps and the ``m_axis``
       registers arrive 50 ps late, against the 44 ps that sign-off allows port
       registers at this period.
     - met only by luck
     - The registers of both stream ports are balanced to within 30 ps of the mean
       arrival after the tree is built.
     - sign-off clocks check at every corner; the project's clock script after the
       tree
   * - R7
     - The farthest sink is about 300 um from the southwest root: 165 ps of trunk,
       25 ps root driver, 26 ps clock gate and 150 ps of leaf levels give about
       365 ps before derate.
     - met only by luck
     - Insertion is budgeted as at most 170 ps of trunk and 150 ps below the tap
       points, with a scripted trunk on M6 and M7 under a wide rule and the clock
       gates at the tap points.
     - the project's script of largest insertion delay and skew over all sinks at
       every corner, after the tree and after routing
   * - R8
     - Ground lines at the swath's end read zero taps and follow at the resampler's
       own pace, so a block taking 276 cycles a line can report 271.3.
     - met only by luck
     - ``line_cycles`` counts only ground lines whose eight taps lie inside the
       swath.
     - the workload run; a bench run whose input offers a line every 280 cycles and
       checks that the figure reads 280 within one cycle
   * - R9
     - About 38 mW over 196 by 122 um with one feed point per bump at a 50 um pitch
       drops about 2.9%, against 3%.
     - met only by luck
     - Sources are the M9 strap points under each bump's 16 um pad, and the M8 and M9
       straps are sized from the synthesized power for at most 2.5%.
     - sign-off ``ir`` check with the bump sources in the configuration
   * - R10
     - ``s(0)`` of one bin and ``a`` of -1/64 bring the step to zero at ground line
       64 and the taps back to slots already refilled with later range bins.
     - redesign risk
     - A swath is refused unless ``s(0)`` and ``s(0) + a (G - 1)`` are at least zero.
     - bench runs at the boundary: one swath accepted with a final step of exactly
       zero, one refused
   * - R11
     - Three MAC lanes take at least 11 cycles a word column, 176 a ground line
       against 170.7.
     - redesign risk
     - ``LANES`` is 2 or 4.
     - the cell count at the first synthesis with the chosen ``LANES``; the
       workload's line rate
   * - R12
     - Goals on the sign-off tool's ``clock_latency_ns`` and ``clock_skew_ns`` were
       proposed for insertion delay and skew.
     - not adopted
     - The tool's latency is the mean arrival over registers and its skew leaves out
       the macros' clock pins, so such goals would bound other quantities. The
       project's own script measures the largest insertion and the skew over all
       sinks.
     - the project's clock script, as for R7
   * - R13
     - ``cells = 50000`` was proposed so that synthesis is capped at 75,000 cells.
     - not adopted
     - The limit is a ceiling at twice the estimate, because synthesis settings alone
       move the count by half. The size is held by the cell count at the first
       synthesis against 50,000, with ``LANES`` chosen to come nearest it, and by the
       outline at 54% utilization.
     - the cell count recorded in ``runs/`` at every synthesis; placement
       utilization
   * - R14
     - ``rst_n`` alone is pulsed after bin 99 of a range line while the source keeps
       sending. If the input took bins 100 to 255 as a new line, every later range bin
       of the swath would be one line out of place.
     - cannot meet a requirement
     - A core reset ends the swath, and ``s_axis_tready`` stays low until the next
       ``CTRL.START``. Every line is 256 beats, and a misplaced TLAST sets
       ``FRAME_ERR``, which tells software that the source must be restarted at a line
       boundary.
     - bench run ``reset_mid_line``, with and without the cut line's remaining beats
       sent after the new start, and with a beat taken on both streams at the edge
       that samples the reset
   * - R15
     - Weights of 0x7FFF at two positions of a look and full-scale bins of opposite
       sign give a first-stage twiddle product of 185,349, beyond the 18-bit range, and
       a product that wraps detects a strong target wrongly.
     - cannot meet a requirement
     - Every butterfly output saturates to 18 bits, in the RTL and the model alike.
     - bench run ``twiddle_saturation``, which checks positive saturation in stage 0
       and negative saturation in every stage
   * - R16
     - With the output stalled in the middle of swath A, the first line of swath B
       is offered. Taken early, it would be processed with A's offsets and window.
     - cannot meet a requirement
     - ``s_axis_tready`` is low once a swath's range lines are accepted, ``CTRL.START``
       and writes to the tables and settings are refused with ``pslverr`` while
       ``BUSY`` is 1, and ``BUSY`` clears only when the last ground line is taken.
     - bench run ``swath_handover``, and refusal of every setting, window and
       coefficient register while ``BUSY``
   * - R17
     - The scaling of the detector, the coefficients and the output pixel was open, so
       software could not build a unity-gain table and a flat image could read 65,535
       or 256.
     - redesign risk
     - ``doc/spec.rst`` (Number formats) gives one table of every rounding step with
       its operands, bits dropped and overflow rule, and a unity-gain example.
     - every bench run, bit-exact against the model that follows the table
