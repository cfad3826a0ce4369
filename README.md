# mld

`mld` is the multilook detector and ground-range resampler slice of a spaceborne SAR
image processor. It takes each range bin's 256-bin Doppler spectrum, forms four
overlapping looks through a Taylor-weighted 64-point IFFT, detects them, sums the
looks in a corner-turn store of four 256x128 SRAM banks, and resamples the image from
slant range to ground range with an 8-tap, 64-phase polyphase filter. It is one flat
ASAP7 block at 1.125 GHz with an APB register interface on its own 100 MHz clock.
The chip carries two instances, one per polarization.

![layout of release 1.4](runs/layout_1.4.png)

Routed layout of release 1.4, run 31 (`make picture`): routing layers M2 (pale blue) to
M7 (teal), with the grid's M6 and M7 straps across the block and M8, M9 and the cells'
own layers hidden. Each black square marks one of the 34 spare cell groups. The SRAM
macros have no layout in the kit: the line buffers stand at the northwest corner, the
reorder buffer and the four corner-turn banks along the north edge, and the coefficient
macro at the northeast corner. Release 1.1's picture is `runs/layout.png`, release
1.2's `runs/layout_1.2.png`, release 1.3's `runs/layout_1.3.png`.

## Status

Release 1.4 is commit `01ca3eb`, and it is **signed off** (`doc/release.rst`, run 31,
`runs/r30_r31_clock_slew.rst`). It is release 1.3's RTL in a new layout whose clock
trunk has a repeater on the wire from the clock pin to the centre. Release 1.3's layout
breaks the SDCs' 60 ps clock-path slew limit at one pin, `clock_trunk/A`, 61.3 ps at SS
in both modes, which the sign-off command did not report (Known weaknesses); in release
1.4 that pin reads 24.1 ps and the worst clock-path pin 57.5 ps. Its stage inputs are
those of `55512f2`. `make signoff` on the working build at `55512f2` rebuilt no stage
and ended `SIGNOFF PASS mld: 30 passed` with the lock compared and every project check
passing, `make clock-report`'s clock-path slew among them, and wrote the figures that
`01ca3eb` commits; `signoff run signoff/mld.toml --release` on the same build at
`01ca3eb` ended `SIGNOFF PASS mld: 31 passed; not applicable: frozen, antenna, levels`,
lock 2 of 2 and record 18 of 18. The figures below are run 31's (`runs/signoff.csv`).
The commits after `01ca3eb` add records and documents, which no stage, `make ci` or
`make signoff` reads, and reword a comment in `flow/backend.mk`, an input of the tree
stage and those after it; a rebuild with it (run 32) gave run 31's final database, MD5
sum equal, and `make signoff` on that build at `84f6b07` passed with run 31's figures.

Release 1.3 is commit `d8e6ad4` (run 29, `runs/r28_r29_release13.rst`), signed off by
the sign-off command, with the clock-path slew miss above. Releases 1.1 (`62876ea`,
run 21) and 1.2 (`8cb0efe`, run 26) stay signed off at their commits; release 1.2 was a
metal-only change on release 1.1's layout. `release-1.2-eco/` holds that change's
patches, change file, stage, scripts, sign-off configuration and planted faults, each
under its path of commit `6ad6b7e`, the commit at which they run; no make target, CI
step or sign-off configuration of this tree reads the folder.

The block is flat, so the sign-off command's own timing is the flat timing of the
block; there is no level above it in this repository.

| target | limit | release 1.4, run 31 at `55512f2` | release 1.3, run 29 at `d8e6ad4` |
|---|---|---|---|
| sign-off command, both modes | `SIGNOFF PASS` | PASS, 30 checks with `signoff/mld.toml` (lock 2 of 2 among them), and PASS with `--release` on the same build (31 checks, lock 2 of 2 and record 18 of 18 among them) | PASS, 30 checks, and PASS with `--release` on the same build (31 checks, record 18 of 18 among them) |
| bench on RTL and both netlists | all runs pass | 16 of 16 on the RTL, 24 of 24 on its two netlists | same |
| sustained line rate (`bench_line_cycles`) | at most 272 cycles | 256 | 256 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% lines, 99.7% branches; 93.3% and 90.0% caught, survivors 3, 8, 102 and 103 (Known weaknesses) | same |
| equivalence, RTL match | proved | equiv 6 of 6; rtl 7 of 7, with 503 of 28,701 points on 20,000 random cycles | equiv 6 of 6; rtl 7 of 7, 506 points |
| cells after synthesis | about 50,000 (ceiling 100,000) | 63,456 (`synth_cells`) | 63,456 |
| outline | 1.6 aspect, 54% starting utilization, fixed at RTL freeze | die 217.296 x 138.24 um, core 212.976 x 132.84 um, as frozen; the RTL fills 54.3% (`make check`) | same |
| setup at SS, 1.125 GHz, 5% OCV, 27 ps uncertainty | not negative | +5.9 ps (`func`) | +3.8 ps |
| hold at FF (and SS, TT), 10 ps uncertainty | not negative | +8.2 ps worst over both modes, into corner-turn bank 1's address pin (estimate, typical-only SRAM view) | +9.7 ps, between registers |
| design rules: slew, capacitance, fanout | Liberty's, and the SDCs' 320 ps data, 60 ps clock and fanout 32 | met at SS, TT and FF in both modes (electrical, 19 of 19); clock-path slew 57.5 ps at SS, 55.6 ps at FF over 10,986 pins of the clk and pclk networks (`make clock-report`) | missed: `clock_trunk/A` 61.3 ps at SS in both modes (58.7 ps at FF); the sign-off's electrical check passed it |
| accumulate loop setup at SS (R1) | not negative | +14.8 ps (estimate, typical-only SRAM view; `make loop-slack`) | +15.4 ps |
| insertion delay over all clk sinks | at most 350 ps | 287.8 ps at SS, 195.2 ps at FF, 9,035 registers (`make clock-report`) | 280.1 / 192.6 ps |
| skew over all clk sinks, macros included | at most 80 ps | 72.1 ps at SS, 49.3 ps at FF | 73.4 / 50.6 ps |
| stream port registers from the mean arrival | 30 ps (sign-off allows 44) | -18.9 to +12.3 ps at SS, -11.5 to +8.5 ps at FF | -18.8 to +12.3 ps at SS |
| SLVT share of cells | at most 35% | 3.9% | 3.8% |
| static IR drop, 54 feed points a rail | at most 3% (2.5% planned) | 2.29% `VDD`, 1.64% `VSS` at 77.6 mW, TT (estimate) | 2.29% / 1.65% at 77.6 mW |
| signal layers, supply layers | M1 to M7, M8 and M9 | met | same |
| DRC, LVS, antennas | clean | drc pass (62 of 308 windows), lvs 7 of 7, no antenna rules in the kit | same |
| scan chains | 7 in clk, 1 in pclk, every chain shifts | 1,290 (chains 0 and 3) and 1,291 (the other five) in clk, 86 in pclk, 9,121 flops shifted with 0 mismatches; 68 spare flops off the chains (`make scan-shift`) | same lengths |
| no control output unknown after reset | none | none on the netlist (Icarus, four-state; `make reset-x`) | same |
| spare cells | every row point within 30 um of a group | 34 groups, 510 free gates and 68 free flip-flops, reach 25.9 um (`make spares`) | same |
| hand-off views read alone | equal to the sign-off within 1 ps; abstract over the outline; supplies as pg_pin | `views/`: setup 5.897 ps and hold 8.156 ps, equal to the sign-off; abstract and pins release 1.1's (`make views-read`) | setup 3.774 ps, hold 9.729 ps: equal |

Figures that rest on the SRAMs' typical-only timing views (paths into and out of the
macros, the accumulate loop among them) and on their stated power are estimates.

## Closed

- Specification (`doc/spec.rst`) with floorplan, clock, grid and spare cell derivation,
  interface (`doc/interface.rst`), design review table (`doc/design_review.rst`),
  integration notes (`doc/integration.rst`) and release notes (`doc/release.rst`).
- RTL of every unit at full size (`LANES = 2`). The outline was frozen with the RTL of
  commit `9aa8308` (`doc/spec.rst`, RTL freeze; held by goals in `signoff/mld.toml`, by
  the locked die-area goal and by `make check`), and later RTL changes are laid out
  within it.
- Self-checking bench with a bit-exact model (`tb/`), twelve runs, coverage and
  mutants in CI, the bench on both netlists (gatesim), APB access-phase assertions,
  and bound invariants for the surviving mutants (`make invariants`). Directed runs
  cover the cases R14 to R16 of `doc/design_review.rst`, and `doc/spec.rst` gives the
  scaling of every rounding step in one table (R17). `make invariants-fails` sees every
  bound invariant and every APB assertion fire on a bad input.
- The flow from synthesis to GDS (`flow/`): synthesis, floorplan, power grid, scan,
  placement with a tie cell for each load and 34 fixed groups of spare cells, a
  scripted H-tree clock trunk with a repeater every 100 um from the clock pin to the
  centre,
  global and detailed routing, an ECO stage that repairs what the extraction still
  shows and destroys only the wires of the nets it changed (and stops on a leftover router marker, seen
  by `make eco-fails`), fill, DEF, netlist, GDS and the hand-off views.
- Spare cells for metal-only changes (`doc/spec.rst`, Spare cells): `make spares`
  reports them from the final database, and `make spare-eco` makes a change with them
  on a copy of it. A trial change with one gate and one flip-flop passed `frozen`,
  `lvs` and `routing` in its own configuration (`signoff/spare_trial/mld.toml`).
- Design-rule limits in both modes' SDCs (320 ps data slew, 60 ps on every clock pin,
  fanout 32), each with its reason. `make clock-report` holds every input pin of the
  `clk` and `pclk` networks, the tree's own buffers and gates included, to the 60 ps
  clock-path limit on the sign-off's extraction at SS and FF, and `make
  clock-report-fails` sees that fail on the placed database.
- Hand-off: the small views committed in `views/` and compared by every sign-off, an
  abstract that obstructs the whole outline, timing models with `VDD` and `VSS` as
  supply pins, a chip-side read of the views alone (`make views-read`) that checks
  both, and four planted faults that the sign-off sees caught.
- `make signoff`, which rebuilds every stage whose inputs changed and runs the sign-off
  command and the project's own checks, ran once from a clean clone of the release
  1.1 commit without a restart (run 21). For release 1.3 a clean clone built the final
  database with the working build's MD5 sum, and `make signoff` ran on the working
  build (run 29). For release 1.4 the working build started empty, `make place` and
  `make final` built it, and `make signoff` ran on it (run 31).
- Saturation status (`STATUS.SATURATED`, `IRQ_ENABLE[4]`, ID 0x4D4C4402), first made
  in release 1.2 by a metal-only change on release 1.1's layout, is part of the RTL and
  of the full run since release 1.3 (`doc/interface.rst`, Saturation status; the
  `saturation` test and three bound assertions).
- Release 1.3 mends four RTL faults found in release 1.2 (`doc/release.rst`): a
  coefficient access or a `CTRL.START` met by a core reset, a position that wraps at
  32 bits, and an assertion that failed on a one-cycle reset. Each has a bench test
  that fails on release 1.2 (`coef_reset`, `start_reset`, `position_wrap`,
  `short_reset`).

## Open

Nothing that the sign-off command judges is open, so there is no `signoff/pending` list.
What was not done or rests on estimates:

- The SRAM macros have typical-only timing views and stated power (`[power]`
  `macro_mw`), so the paths through them, the accumulate loop, power and IR drop are
  estimates. Their GDS is empty in the kit, so DRC and LVS take them as black boxes.
- The sign-off DRC ran on its sample of the die's windows; other windows were not
  checked.
- The `rtl` check rests on 20,000 random cycles for the detector's squares and cross
  products, not on a proof.
- The four-state reset check simulates the netlist only (Icarus does not read the RTL).
- No chip floorplan has placed the block; the views were read only by `make views-read`.
- Release 1.4's sign-off ran on the working build of run 31, which started from an
  empty folder but was built by `make place` and `make final` before `make signoff`; no
  clean clone rebuilt its final database, and no `make signoff` ran from an empty
  folder in one piece for release 1.3 or 1.4. Release 1.3's final database was rebuilt
  from its stage inputs twice (run 29's clean clone and run 30), both times to the same
  MD5 sum.
- The ECO and spare ECO stages' router runs pin access over the whole block, so the
  ECO takes about 20 minutes for some 300 nets, and the spare trial took 30 minutes at
  4 threads for five nets. The spare trial (`eco/spare_trial.tcl`) ran on release 1.1's
  layout only, not on release 1.3's or 1.4's.
- The directed tests of R14 to R16 run inside the `registers` run, since the sign-off
  allows twelve runs. No RTL fault was found that only the reset-edge test catches.
- `make eco-fails` takes 46 minutes at 4 threads, so it ran once (run 21's record) and
  is not part of `make signoff` or CI.

## Known weaknesses

- A write of 1 to `SATURATED` in the cycle in which it is set is judged only by the
  bound assertion `saturated_set_wins` (`make invariants`); the ports cannot place a
  clear in a given cycle, so a fault in which the clear wins passes the sign-off's bench
  and its netlist runs (`runs/r22_saturated_eco.rst`). `make invariants-fails` plants
  that fault and two more (`tests/mutants/clear_wins_saturated.patch`,
  `saturated_after_done.patch`, `input_unqualified.patch`) and sees
  `saturated_set_wins`, `saturated_before_done` and `saturation_in_swath` fire.
- `short_reset` runs after `core_reset_stream` in its run, since the twelve runs are
  fixed, so its power-up case is `presetn` followed by a one-cycle `rst_n` on a block
  that has run, not a start from the bench's first cycle; the bench starts every
  register at zero, so even first in a run that case did not fail on release 1.2. The
  test finds the fault of release 1.2 only through the RTL assertion
  `read_written_back`, which a netlist run does not have.
- `start_reset` sweeps the reset over the 36 edges after the START is sampled; the
  check decides about 23 cycles after the decode for 2,047 ground lines, which a
  scratch probe measured, not the test.
- With a random initial state (`+verilator+rand+reset+1` or `+2`), bound invariants and
  RTL assertions fire at time 0 in any test (`coefficient_port_read`, `no_overflow`);
  the bench starts from zeros, and the four-state reset check covers the netlist.
- Four mutants survive the sign-off's mutants check, which simulates a flattened netlist
  without internal names and counts only what the testbench sees at the ports.
  Survivor 8 (TUSER stuck at 0 into the output skid register) is equivalent: a swath
  starts only after the previous one has left the output port, so its first beat never
  enters the skid register. Survivors 3, 102 and 103 change internal registers that no
  output reads in a reachable state: a coefficient macro read on an idle register read,
  whose data the resampler reloads before use; the resampler's TLAST register loading
  between totals, which shows only if tap 7 of a column's last word were late, and tap
  7 always follows tap 6; and the skid TUSER register loading while empty. The
  assertions bound by `tb/mld_invariants.sv` state these invariants, and `make
  invariants` runs the twelve runs with them. `make invariants-fails` applies each of
  the three mutants (`tests/mutants/`) to a copy of the RTL and sees
  `coefficient_port_read`, `beat_flags_held` and `skid_held` fire. Four more planted
  faults (`tests/mutants/`) fire the other bound invariants and `apb_no_stale_ready`: a credit checked at
  tap 7 instead of tap 0 (`last_taps_back_to_back`, which the bench alone lets pass), a
  skid register loaded from the output register (`skid_loaded`), TUSER on the second
  beat of a swath (`first_beat_meets_empty`) and `pready` taken from the request
  (`apb_no_stale_ready`). A faulty bench master (`tests/apb/mld_apb_faults.sv`, which
  only that target compiles) fires `apb_setup_first`, `apb_access_follows_setup`,
  `apb_enable_with_select`, `apb_access_ends` and, with an address changed in the wait
  state, `apb_held_while_waiting`; an RTL fault that stretches `pready` over the cycle
  after the access (`tests/mutants/ready_stretched.patch`) fires `apb_ready_in_access`.
  Each of the seven APB assertions thus fires in `make invariants-fails`. A faulty
  master cannot fire `apb_no_stale_ready` first, because `pready` can reach a first access cycle only after
  a setup phase held too long, which `apb_access_follows_setup` reports first.
- The synthesized size (63,456 cells) is 27% above the 50,000 cells first estimated. The IFFT alone is
  about 27,500 cells; `doc/spec.rst` (Size) takes the planned size as about 62,000 cells
  at `LANES = 2`, the nearer of the two lane counts.
- The APB responder takes an access in its setup phase and does not read `penable`
  (listed under `[[allow]]`). After power-up `presetn` must be applied before or with
  `rst_n`.
- The IR analysis assumes a bump grid centred on the block (`doc/spec.rst`, Power grid);
  the chip must repeat it for the bump array it places.
- The setup slack of release 1.4 is 5.9 ps at SS (run 31), on a path inside the IFFT's
  stage 3; the ECO stage's hold repair took 2.8 ps of the 8.7 ps that detailed routing
  left. The skew margin of 7.9 ps at SS is set by the macros' clock pins, which are
  clocked ahead on purpose (`runs/r18_closure_at_cause.rst`, Skew).
- Release 1.3's layout (run 29, commit `d8e6ad4`) breaks the SDCs' 60 ps clock-path
  slew limit at one pin: `mld:electrical:slew/func/SS` and
  `mld:electrical:slew/shift/SS`, `clock_trunk/A` at 61.3 ps (58.7 ps at FF), where the
  root buffer drove the 145 um to the centre buffer alone. The sign-off command passed
  it, since its `electrical` check holds every pin to the 320 ps data limit and its
  `clocks` check holds only the register clock pins to 60 ps, at typical. Release 1.4
  mends it (24.1 ps); `make clock-report` stands in for the tree's own pins at SS and FF,
  but not at TT, where no project check reads them.
- The flow's stages print the clock pins over 60 ps on their own extraction but do not
  stop on them; only `make clock-report`, in `make signoff`, fails on one.
- Release 1.4's worst clock-path pin is a register clock pin of the IFFT's stage 4, at
  57.5 ps at SS, 2.5 ps under the limit.
- The ECO's retry after a pin without an access point (DRT-1231) has not run on any
  database.
- The committed views equal the built ones only at the pinned 8 threads; at another
  thread count the detailed router takes other paths.
- The spare flip-flops take no clock, so a change that uses one must also route its
  clock pin to a leaf net of the tree. The spare placement plans its reach on a sample of the rows and leaves 2 um for the
  legalizer; only `make spares` measures the reach on every row.

## Using it

The project needs the tools of its machine on the path: `signoff` (the sign-off
command, which alone decides what is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module, and the ASAP7 platform under
`$FLOW_HOME`. `build/` holds every output and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL with the bound invariants and their failure demonstration; beside them the flow through placement, the floorplan and spare checks (with their failure demonstrations), and the sign-off tool's early checks on the placed database |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stage by stage, each from the previous checkpoint, restarted when its inputs' content changes |
| `make views` | the hand-off views in `build/mld/views` |
| `make signoff` | every stage from the checkout, the views, `signoff run signoff/mld.toml --record` into `build/signoff`, then the project's own checks on the final layout; `build/signoff-steps/summary.txt` keeps the verdicts |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make scan-shift reset-x clock-report loop-slack spares views-check views-read invariants` | the project's own checks, each with a `-fails` target that shows it failing on a bad input |
| `make spare-eco SPARE_CHANGE=FILE` | a metal-only change with the spare cells on a copy of the final database, into `build/mld/spare-trial` (`eco/spare_trial.tcl` is the trial) |
| `make eco-fails` | plants a router marker and sees the ECO stage stop on it (about 47 minutes at 4 threads) |
| `make views-commit pin-table` | copies the abstract, both timing models and both SDCs from the build into `views/`, and writes the pin table of `doc/integration_pins.rst` from the committed abstract |
| `make bump-sources` | regenerates `signoff/mld.sources.toml`, the IR feed points under the bump pads |

The runs and their records are in `runs/`.
