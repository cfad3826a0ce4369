# mld

`mld` is the multilook detector and ground-range resampler slice of a spaceborne SAR
image processor. It takes each range bin's 256-bin Doppler spectrum, forms four
overlapping looks through a Taylor-weighted 64-point IFFT, detects them, sums the
looks in a corner-turn store of four 256x128 SRAM banks, and resamples the image from
slant range to ground range with an 8-tap, 64-phase polyphase filter. It is one flat
ASAP7 block at 1.125 GHz with an APB register interface on its own 100 MHz clock.
The chip carries two instances, one per polarization.

![routed layout](runs/layout.png)

Routed layout of run 21 (`make picture`): routing layers M2 (pale blue) to M7 (teal),
with the grid's M6 and M7 straps across the block and M8, M9 and the cells' own layers
hidden. Each black square marks one of the 34 spare cell groups. The SRAM macros have
no layout in the kit: the line buffers stand at the northwest corner, the reorder
buffer and the four corner-turn banks along the north edge (the dense M6 field between
the banks is their read data), and the coefficient macro at the northeast corner.

## Status

Release 1.1 is commit `62876ea`, and it is **signed off** (`doc/release.rst`). In run 21,
`make signoff` ran once on a clean clone of that commit, from synthesis to GDS and the
hand-off views, in 137 minutes, and `signoff run signoff/mld.toml` ended `SIGNOFF PASS
mld: 30 passed` in both modes; `signoff run signoff/mld.toml --release` on the same build
ended `SIGNOFF PASS mld: 31 passed` too. The project's own checks passed on the same
build (`runs/r21_release.rst`, figures in `runs/signoff.csv`). The figures below are
run 21's. Release 1.0 (commit `d1b0558`, run 19) still builds from its commit.

The block is flat, so the sign-off command's own timing is the flat timing of the
block; there is no level above it in this repository.

| target | limit | measured (run 21 at `62876ea`) | release 1.0 (run 19) |
|---|---|---|---|
| sign-off command, both modes | `SIGNOFF PASS` | PASS, 30 checks, and PASS with `--release`; frozen, antenna, levels not applicable, record written | PASS |
| bench on RTL and both netlists | all runs pass | 16 of 16 on RTL, 24 of 24 on the two netlists (the loop test among them) | same |
| sustained line rate (`bench_line_cycles`) | at most 272 cycles | 256 | 256 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | checks pass, 4 survivors (Known weaknesses) | same |
| equivalence, RTL match | proved | equiv 6 of 6; rtl 7 of 7, with 695 of 28,473 points on 20,000 random cycles | equiv 6 of 6, rtl 7 of 7 |
| cells after synthesis | about 50,000 (ceiling 100,000) | 62,662 (`synth_cells`) at `LANES = 2` | 62,662 |
| outline | 1.6 aspect, 54% starting utilization | die 217.296 x 138.24 um, core 212.976 x 132.84 um (aspect 1.603), 53.9% at the start | same |
| setup at SS, 1.125 GHz, 5% OCV, 27 ps uncertainty | not negative | +11.9 ps (`func`) | +11.7 ps |
| hold at FF (and SS, TT), 10 ps uncertainty | not negative | +9.5 ps worst over both modes | +7.7 ps |
| design rules: slew, capacitance, fanout | Liberty's, and the SDCs' 320 ps data, 60 ps clock and fanout 32 | met at SS, TT and FF in both modes (electrical, 19 of 19) | same |
| accumulate loop setup at SS (R1) | not negative | +14.3 ps, bank read data to a merge register (merge register to itself +101.9 ps); estimate, typical-only SRAM view (`make loop-slack`) | +13.9 ps |
| insertion delay over all clk sinks | at most 350 ps | 271.6 ps at SS, 185.8 ps at FF (late arrival with the 5% derate, sign-off SPEF; `make clock-report`) | 273.7 / 188.1 ps |
| skew over all clk sinks, macros included | at most 80 ps | 71.2 ps at SS, 48.7 ps at FF, over 8,959 registers and 9 macro clock pins (`make clock-report`) | 71.9 / 49.7 ps |
| stream port registers from the mean arrival | 30 ps (sign-off allows 44) | -27.0 to +12.0 ps at SS, -17.5 to +8.4 ps at FF over 157 registers; sign-off clocks check passes | -27.4 to +12.2 ps at SS |
| SLVT share of cells | at most 35% | 3.7% (2,542 of 68,531 cells, fill and taps aside; `make clock-report`) | 3.8% |
| static IR drop, 54 feed points a rail | at most 3% (2.5% planned) | 1.92% VDD, 1.72% VSS at 76.7 mW, TT (estimate) | 1.92% / 1.72% |
| signal layers, supply layers | M1 to M7, M8 and M9 | met (sign-off routing check) | same |
| DRC, LVS, antennas | clean | drc pass (62 of 308 windows, no rule beyond stock blocks'), lvs 7 of 7, no antenna rules in the kit | same |
| scan chains | 7 in clk, 1 in pclk, every chain shifts | 7 chains of 1,279 or 1,280 flops in clk and one of 86 in pclk, all 9,045 flops shifted with 0 mismatches; 68 spare flops off the chains (`make scan-shift`) | same, no spares |
| no control output unknown after reset | none | none on the final netlist (Icarus, four-state); the RTL is not read by Icarus (`make reset-x`) | same |
| spare cells | every row point within 30 um of a group | 34 groups, 646 cells (68 flip-flops), reach 25.9 um, 83.0 um2 (`make spares`) | none |
| hand-off views read alone | equal to the sign-off within 1 ps; abstract over the outline; supplies as pg_pin | setup 11.877 ps at SS and hold 9.547 ps at FF in a fresh OpenSTA, equal to the sign-off; abstract covers M1 to M9 and agrees with both models pin by pin; both models declare `VDD` and `VSS` as supplies (`make views-read`) | timing equal; north strip open, supplies as inputs |

Figures that rest on the SRAMs' typical-only timing views (paths into and out of the
macros, the accumulate loop among them) and on their stated power are estimates.

## Closed

- Specification (`doc/spec.rst`) with floorplan, clock, grid and spare cell derivation,
  interface (`doc/interface.rst`), design review table (`doc/design_review.rst`),
  integration notes (`doc/integration.rst`) and release notes (`doc/release.rst`).
- RTL of every unit at full size (`LANES = 2`), frozen as of commit `9aa8308` with the
  outline (`doc/spec.rst`, RTL freeze; held by goals in `signoff/mld.toml` and by the
  locked die-area goal).
- Self-checking bench with a bit-exact model (`tb/`), twelve runs, coverage and
  mutants in CI, the bench on both netlists (gatesim), APB access-phase assertions,
  and bound invariants for the surviving mutants (`make invariants`). Directed runs
  cover the cases R14 to R16 of `doc/design_review.rst`, and `doc/spec.rst` gives the
  scaling of every rounding step in one table (R17). `make invariants-fails` sees every
  bound invariant and every APB assertion fire on a bad input.
- The flow from synthesis to GDS (`flow/`): synthesis, floorplan, power grid, scan,
  placement with a tie cell for each load and 34 fixed groups of spare cells, a
  scripted H-tree clock trunk whose tree stage meets the 60 ps clock slew at every pin,
  global and detailed routing, an ECO stage that repairs what the extraction still
  shows and routes only the nets it changed (and stops on a leftover router marker, seen
  by `make eco-fails`), fill, DEF, netlist, GDS and the hand-off views.
- Spare cells for metal-only changes (`doc/spec.rst`, Spare cells): `make spares`
  reports them from the final database, and `make spare-eco` makes a change with them
  on a copy of it. A trial change with one gate and one flip-flop passed `frozen`,
  `lvs` and `routing` in its own configuration (`signoff/spare_trial/mld.toml`).
- Design-rule limits in both modes' SDCs (320 ps data slew, 60 ps on every clock pin,
  fanout 32), each with its reason.
- Hand-off: the small views committed in `views/` and compared by every sign-off, an
  abstract that obstructs the whole outline, timing models with `VDD` and `VSS` as
  supply pins, a chip-side read of the views alone (`make views-read`) that checks
  both, and four planted faults that the sign-off sees caught.
- `make signoff`, which rebuilds every stage from the checkout and runs the sign-off
  command and the project's own checks, ran once from a clean clone of the release
  1.1 commit without a restart (run 21).

## Open

Nothing that the sign-off command judges is open, so there is no `signoff/pending` list.
What was not done or rests on estimates:

- The SRAM macros have typical-only timing views and stated power (`[power]`
  `macro_mw`), so the paths through them, the accumulate loop, power and IR drop are
  estimates. Their GDS is empty in the kit, so DRC and LVS take them as black boxes.
- The sign-off DRC ran on its sample of the die's windows; other windows were not
  checked in run 21.
- The `rtl` check rests on 20,000 random cycles for the detector's squares and cross
  products, not on a proof.
- The four-state reset check simulates the netlist only (Icarus does not read the RTL).
- No chip floorplan has placed the block; the views were read only by `make views-read`.
- The ECO and spare ECO stages' router runs pin access over the whole block, so the
  ECO takes about 20 minutes for some 300 nets, and the spare trial 30 minutes at 4
  threads for five nets.
- The directed tests of R14 to R16 run inside the `registers` run, since the sign-off
  allows twelve runs. No RTL fault was found that only the reset-edge test catches.
- `make eco-fails` takes 46 minutes at 4 threads, so it ran once (run 21's record) and
  is not part of `make signoff` or CI. Two older APB assertions, `apb_held_while_waiting`
  and `apb_ready_in_access`, failed once on scratch RTL faults that no target repeats.

## Known weaknesses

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
  `coefficient_port_read`, `beat_flags_held` and `skid_held` fire. Four more scratch
  faults fire the other bound invariants and `apb_no_stale_ready`: a credit checked at
  tap 7 instead of tap 0 (`last_taps_back_to_back`, which the bench alone lets pass), a
  skid register loaded from the output register (`skid_loaded`), TUSER on the second
  beat of a swath (`first_beat_meets_empty`) and `pready` taken from the request
  (`apb_no_stale_ready`). A faulty bench master (`tests/apb/mld_apb_faults.sv`, which
  only that target compiles) fires `apb_setup_first`, `apb_access_follows_setup`,
  `apb_enable_with_select` and `apb_access_ends`. A faulty master cannot fire
  `apb_no_stale_ready` first, because `pready` can reach a first access cycle only after
  a setup phase held too long, which `apb_access_follows_setup` reports first.
- The synthesized size is 25% above the 50,000 cells first estimated. The IFFT alone is
  about 27,500 cells; `doc/spec.rst` (Size) takes the planned size as about 62,000 cells
  at `LANES = 2`, the nearer of the two lane counts.
- The APB responder takes an access in its setup phase and does not read `penable`
  (listed under `[[allow]]`). After power-up `presetn` must be applied before or with
  `rst_n`.
- The IR analysis assumes a bump grid centred on the block (`doc/spec.rst`, Power grid);
  the chip must repeat it for the bump array it places.
- The earliest stream port register (`u_stream_in.skid_data[9]_reg`) sits 27.0 ps
  ahead of the mean arrival at SS, 3.0 ps inside the project's 30 ps target (the
  sign-off allows 44 ps). The skew margin of 8.8 ps is set by the macros' clock pins,
  which are clocked ahead on purpose (`runs/r18_closure_at_cause.rst`, Skew).
- The ECO's retry after a pin without an access point (DRT-1231) has not run on any
  database.
- The committed views equal the built ones only at the pinned 8 threads; at another
  thread count the detailed router takes other paths.
- The spare flip-flops take no clock, so a change that uses one must also route its
  clock pin to a leaf net of the tree; the trial took the leaf of `u_regs.irq_level_reg`.
  The spare placement plans its reach on a sample of the rows and leaves 2 um for the
  legalizer; only `make spares` measures the reach on every row.

## Using it

The project needs the tools of its machine on the path: `signoff` (the sign-off
command, which alone decides what is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module, and the ASAP7 platform under
`$FLOW_HOME`. `build/` holds every output and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL with the bound invariants and their failure demonstration, and beside them the flow through placement, the floorplan and spare checks (with their failure demonstrations), and the sign-off tool's early checks on the placed database |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stage by stage, each from the previous checkpoint, restarted when its inputs' content changes |
| `make views` | the hand-off views in `build/mld/views` |
| `make signoff` | every stage from the checkout, the sign-off command into `build/signoff`, then the project's own checks; `build/signoff-steps/summary.txt` keeps the verdicts |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make scan-shift reset-x clock-report loop-slack spares views-check views-read invariants` | the project's own checks, each with a `-fails` target that shows it failing on a bad input |
| `make spare-eco SPARE_CHANGE=FILE` | a metal-only change with the spare cells on a copy of the final database, into `build/mld/spare-trial` (`eco/spare_trial.tcl` is the trial) |
| `make eco-fails` | plants a router marker and sees the ECO stage stop on it (about 47 minutes at 4 threads) |
| `make views-commit pin-table` | copies the abstract, both timing models and both SDCs from the build into `views/`, and writes the pin table of `doc/integration_pins.rst` from the committed abstract |
| `make bump-sources` | regenerates `signoff/mld.sources.toml`, the IR feed points under the bump pads |

The runs and their records are in `runs/`.
