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
       many, at several phases, with an access in the first cycle after each reset;
       tests ``coef_reset`` (a reset just after a coefficient access is sampled) and
       ``start_reset`` (a reset during a ``CTRL.START`` check)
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
     - A swath is refused unless ``s(0)`` and ``s(G - 1)`` are at least zero and every
       ``p(n)`` and ``s(n)`` for ``n < G`` lies within the signed 32-bit range.
     - bench runs at the boundary: one swath accepted with a final step of exactly
       zero, one refused; test ``position_wrap`` (a position and a step that would
       wrap at 32 bits are refused, a swath at the limit runs)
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

Saturation status
-----------------

The saturation status (``doc/spec.rst``, Saturation status), added after the first
release, was reviewed in the same way before it was built. R18 is its finding; the rows
after it are the cases that the function itself raises.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R18
     - With ``SHIFT`` at 4, a bright point target's look sum of 2^30 becomes 2^26
       and saturates to 2^24 - 1 at the resampler's input. With a 0.6 tap weight and
       dark neighbours the output is 39,320, so no output clamp happens, and a bit set
       by the output clamp alone stays 0 while the pixel is a quarter of its value.
     - cannot meet a requirement
     - ``SATURATED`` is set by a tap's input saturation, qualified by the tap being
       issued, or by an output clamp, in any lane. The low side is the sign of the
       filter's sum, as the RTL clamps it.
     - bench test ``saturation`` (in the ``framing,saturation`` run): input saturation
       alone (39,320, bit set), output clamps at each end, a sum of -1, an exact 65,535
       (bit clear), 65,535.5 rounding to 65,536, the most negative sum, a look sum of
       2^25 - 1 rounding up to 2^24; a scratch fault that sets the bit from the output
       clamp alone fails it
   * - C1
     - A core reset in the middle of a saturating swath. An event register without a
       reset keeps the last issued tap's event across a one-cycle reset and sets the
       bit after it.
     - cannot meet a requirement
     - No event register: ``saturation`` is formed from ``issue_valid`` and
       ``total_valid``, which the core reset clears, and the bit takes the core reset.
     - ``saturation`` test, core resets of 1, 1, 2 and 3 cycles during a bright swath
       (``STATUS`` and ``IRQ_ENABLE`` read 0 after it and 400 cycles later); assertion
       ``saturation_in_swath``. A first form of the RTL with event registers failed
       both.
   * - C2
     - An APB reset while ``SATURATED`` is set.
     - none found
     - ``presetn`` does not reach the ``clk`` registers; the bit and its enable stay,
       and ``irq`` is low while the APB side is in reset.
     - ``saturation`` test, APB reset with the bit and its enable set
   * - C4
     - A write of 1 to ``SATURATED`` in the cycle in which a saturation sets it.
     - cannot meet a requirement
     - The set wins, as for the other status bits.
     - assertion ``saturated_set_wins``, which ``make invariants-fails`` sees fire on a
       planted fault in which the clear wins; ``saturation`` test writes 16 clears
       during a swath that saturates in every tap. The ports cannot place a clear in a
       given cycle, so the bench's comparisons alone do not see that fault (README,
       Known weaknesses).
   * - C5
     - Both lanes, or the input and the output, saturate in one cycle.
     - none found
     - One OR term sets the bit once; nothing else changes.
     - ``saturation`` test, a swath in which every tap saturates in both lanes; the
       odd-pixel cases (a tone on pixel 1 saturates lane 1's input, on pixel 3 its
       output)
   * - C6
     - Back-to-back swaths, one saturating and the next not: the bit must stay set,
       and the second swath must not set it.
     - cannot meet a requirement
     - The bit is sticky until written 1.
     - ``saturation`` test: with the bit held, a swath that saturates nowhere leaves it
       set; after a clear, a swath of exact limits leaves it clear
   * - C7
     - A refused swath.
     - none found
     - A refused swath issues no tap and takes no pixel, so it sets only ``REFUSED``.
     - ``saturation`` test, refused swath beside a set ``SATURATED``
