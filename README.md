# mld

`mld` is the multilook detector and ground-range resampler slice of a spaceborne SAR
image processor. It takes each range bin's 256-bin Doppler spectrum, forms four
overlapping looks through a Taylor-weighted 64-point IFFT, detects them, sums the
looks in a corner-turn store of four 256x128 SRAM banks, and resamples the image from
slant range to ground range with an 8-tap, 64-phase polyphase filter. It is one flat
ASAP7 block at 1.125 GHz with an APB register interface on its own 100 MHz clock.
The chip carries two instances, one per polarization.

![changed layout](runs/layout_1.2.png)

Routed layout of release 1.2, run 26 at `8cb0efe` (`make eco-picture` in the release run;
the same picture, byte for byte, as run 25's): routing layers M2
(pale blue) to M7 (teal), with the grid's M6 and M7 straps across the block and M8, M9
and the cells' own layers hidden. Each black square marks one of the 34 spare cell
groups; the red squares are the 22 spare cells that the change uses, in groups 10 (beside
the register block), 13, 15 (beside the resampler lanes' totals) and 20. The SRAM macros
have no layout in the kit: the line buffers stand at the northwest corner, the reorder
buffer and the four corner-turn banks along the north edge, and the coefficient macro at
the northeast corner. Release 1.1's picture is `runs/layout.png`.

## Status

Release 1.1 is commit `62876ea`, and it is **signed off** (`doc/release.rst`, run 21).

Release 1.2 is commit `8cb0efe`, and it is **signed off** (`doc/release.rst`, run 26).
It adds `STATUS.SATURATED`, `IRQ_ENABLE[4]` and the identifier 0x4D4C4402
(`doc/interface.rst`, Saturation status) by a metal-only change on release 1.1's layout:
22 spare cells, 22 new nets and four moved data inputs, routed on M5 and below
(`doc/spec.rst`, Saturation status). In the release run (run 26), a clean clone of
`8cb0efe` ran `make signoff` once without interruption (178 minutes): it rebuilt release
1.1's base with its MD5 sum (a clean clone of `62876ea` itself, built to its final
database in this session, gave the same sum), made the change, and `signoff run signoff/eco/mld.toml`
ended `SIGNOFF PASS mld: 30 passed` in both modes, with `frozen` holding the base
layers, pins, outline and M6 to M9 and V5 to V8 to release 1.1's database (its `lock`
was not applicable there: the sign-off command found no lock to compare in that
folder); the project's own checks passed on the changed layout. `signoff run
signoff/eco/mld.toml --release` on the same build, with the lock compared, ended
`SIGNOFF PASS mld: 32 passed` (`runs/r26_release.rst`). The figures below are run 26's;
`runs/signoff.csv` holds them, byte for byte the figures of run 25 on the working build.
The commits after `8cb0efe` add records and documents, two planted faults to `make
invariants-fails` (`flow/bench.mk`, `tests/`), and the comparison with the base's DEF to
`make eco-drc-windows`, a report that judges nothing (run on run 26's build); none of
them changes a stage, the layout or a sign-off configuration.

The block is flat, so the sign-off command's own timing is the flat timing of the
block; there is no level above it in this repository.

| target | limit | release 1.2, run 26 at `8cb0efe` | release 1.1, run 21 at `62876ea` |
|---|---|---|---|
| sign-off command, both modes | `SIGNOFF PASS` | PASS, 30 checks with `signoff/eco/mld.toml` (frozen and faults among them; lock not applicable in that folder), and PASS with `--release` on the same build (32 checks, lock 2 of 2 and record 18 of 18 among them) | PASS, 30 checks, and PASS with `--release` |
| base layers held to release 1.1 | no cell added, removed, moved or resized; M6 to M9 and V5 to V8 unchanged | frozen 11 of 11: 0 cells added, removed, moved or resized, 62 nets routed again (58 by the change stage, and parts of 4 neighbours by the router); base sum checked (`make base-check`) | not applicable |
| bench on RTL and both netlists | all runs pass | 16 of 16 on the changed RTL, 24 of 24 on its two netlists, the `saturation` test among them | 16 of 16, 24 of 24 |
| sustained line rate (`bench_line_cycles`) | at most 272 cycles | 256 | 256 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.8% lines, 99.5% branches; 93.3% and 90.0% caught | checks pass |
| equivalence, RTL match | proved | equiv 6 of 6 against the changed RTL's netlist; rtl 7 of 7 against the changed RTL, with 694 of 28,479 points on 20,000 random cycles | equiv 6 of 6; rtl 7 of 7, 695 points |
| cells after synthesis | about 50,000 (ceiling 100,000) | 62,487 for the changed RTL (`synth_cells`); the layout keeps release 1.1's cells | 62,662 |
| outline | 1.6 aspect, 54% starting utilization | unchanged: die 217.296 x 138.24 um, core 212.976 x 132.84 um | same |
| setup at SS, 1.125 GHz, 5% OCV, 27 ps uncertainty | not negative | +10.4 ps (`func`); the new paths +22.9 ps | +11.9 ps |
| hold at FF (and SS, TT), 10 ps uncertainty | not negative | +9.3 ps worst over both modes; the new paths +39.1 ps | +9.5 ps |
| design rules: slew, capacitance, fanout | Liberty's, and the SDCs' 320 ps data, 60 ps clock and fanout 32 | met at SS, TT and FF in both modes (electrical, 19 of 19) | same |
| accumulate loop setup at SS (R1) | not negative | +14.3 ps (estimate, typical-only SRAM view; `make loop-slack`) | +14.3 ps |
| insertion delay over all clk sinks | at most 350 ps | 271.6 ps at SS, 185.8 ps at FF, 8,961 registers (the two new flip-flops among them; `make clock-report`) | 271.6 / 185.8 ps, 8,959 registers |
| skew over all clk sinks, macros included | at most 80 ps | 71.2 ps at SS, 48.7 ps at FF | 71.2 / 48.7 ps |
| stream port registers from the mean arrival | 30 ps (sign-off allows 44) | -27.0 to +12.1 ps at SS, -17.5 to +8.4 ps at FF | -27.0 to +12.0 ps at SS |
| SLVT share of cells | at most 35% | 3.7% | 3.7% |
| static IR drop, 54 feed points a rail | at most 3% (2.5% planned) | 1.92% at 76.7 mW, TT (estimate) | 1.92% / 1.72% |
| signal layers, supply layers | M1 to M7, M8 and M9 | met; the change's nets on M1 to M5 | same |
| DRC, LVS, antennas | clean | drc pass (62 of 308 windows; 22 of the 58 changed nets lie in none of them, `make eco-drc-windows`), lvs 7 of 7, no antenna rules in the kit | drc pass (62 of 308 windows), lvs 7 of 7 |
| scan chains | 7 in clk, 1 in pclk, every chain shifts | 1,279, 1,280 (four) and 1,281 (chains 5 and 6) in clk, 86 in pclk, 9,047 flops shifted with 0 mismatches; 66 spare flops off the chains (`make scan-shift`, spread of two, Known weaknesses) | 1,279 or 1,280 in clk, 86 in pclk, 9,045 flops |
| no control output unknown after reset | none | none on the changed netlist (Icarus, four-state; `make reset-x`) | same |
| spare cells | every row point within 30 um of a group | 34 groups, 490 free gates and 66 free flip-flops left, reach 25.9 um (`make spares`) | 34 groups, 646 cells, reach 25.9 um |
| hand-off views read alone | equal to the sign-off within 1 ps; abstract over the outline; supplies as pg_pin | `views/eco/`: setup 10.389 ps and hold 9.327 ps, equal to the sign-off; abstract unchanged (`make views-read`) | `views/`: equal |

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
  shows and destroys only the wires of the nets it changed (and stops on a leftover router marker, seen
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
  1.1 commit without a restart (run 21). `make signoff-base` keeps that sign-off of
  release 1.1's layout.
- Release 1.2's change (`STATUS.SATURATED`, `IRQ_ENABLE[4]`, ID 0x4D4C4402): specified
  first (`doc/interface.rst`, `doc/spec.rst`), reviewed (`doc/design_review.rst`, R18 to
  R22 and cases C1 to C8), written as RTL and bench patches (`eco/rtl.patch`,
  `eco/bench.patch`) that `make eco-src` applies to a copy, tested by the directed test
  `saturation` and three new bound assertions, and made on release 1.1's layout by the
  change file `eco/saturated.tcl` through the spare ECO stage. Its configuration
  `signoff/eco/mld.toml` has the locked limits, `[frozen]` against the base's final
  database, goals of no cell added, removed, moved or resized, and faults on the changed
  sources; `make signoff` signs it off after `make base-check` holds the rebuilt base to
  release 1.1's MD5 sum. The release run (run 26) passed it from a clean clone.

## Open

Nothing that the sign-off command judges is open, so there is no `signoff/pending` list.
What was not done or rests on estimates:

- The detailed router of the change stage also reworked short stretches of three nets
  that the stage did not touch (`net5330`, `net7851`, `u_resample.position_rows[7]`, on
  M2 to M5 beside groups 10 and 20) and added an M3 patch to a fourth (`_057064_`), so
  `frozen` counts 62 nets rerouted against the stage's 58 (`runs/r26_release.rst`, Nets
  changed besides the touched ones). The stage's layer check and `make eco-taps` read
  only the touched nets; the sign-off's slack covers the four, `frozen` holds M6 and up,
  and the sign-off's DRC read the patch and none of the three reworked stretches. `make
  eco-drc-windows` finds such nets by comparing with the base's DEF since run 26 (run on
  run 26's build after it).
- The sign-off's DRC did not read 22 of the 58 nets that the change routed again, the
  nets inside spare group 10 among them: none of its 62 windows covers them
  (`runs/r26_release.rst`). The router left 0 markers there, which is the only check
  of that metal.
- The change's new nets to groups 13 and 20 run 25 to 45 um, and the base paths through
  the tapped nets lost up to 79.3 ps of setup slack (all keep more than 35 ps); the worst
  path of the block, whose nets were not touched, moved from +11.9 to +10.4 ps.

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
  is not part of `make signoff` or CI.

## Known weaknesses

- Release 1.2: a write of 1 to `SATURATED` in the cycle in which it is set is judged only
  by the bound assertion `saturated_set_wins` (`make eco-invariants`); the ports cannot
  place a clear in a given cycle, so a fault in which the clear wins passes the sign-off's
  bench and its netlist runs (`runs/r22_saturated_eco.rst`). `make eco-invariants-fails`
  (in CI) plants that fault and two more in a copy of the changed RTL
  (`tests/mutants/eco/`) and sees `saturated_set_wins`, `saturated_before_done` and
  `saturation_in_swath` fire.
- Release 1.2 leaves the `clk` chains at 1,279 to 1,281 flip-flops (spread two, against
  one in release 1.1): chain 0 lies in the west quarter, away from the spare groups near
  the register block. The longest chain is the least that 8,961 flip-flops in seven
  chains allow; `make scan-shift` takes `SCAN_SPREAD=2` for the change only.
- The change file names twelve nets of release 1.1's netlist by the names
  that synthesis gave them. `make eco-nets` proves each one's function by random
  simulation of that netlist against the RTL's definition, not by a proof; its first
  patterns missed the rounding carry into bit 24, and the wrong lane 0 overflow net that
  they passed was found by the sign-off's `equiv` (`runs/r22_saturated_eco.rst`).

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
  clock pin to a leaf net of the tree; release 1.2's two take the leaves of their scan
  hosts.
  The spare placement plans its reach on a sample of the rows and leaves 2 um for the
  legalizer; only `make spares` measures the reach on every row.

## Using it

The project needs the tools of its machine on the path: `signoff` (the sign-off
command, which alone decides what is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module, and the ASAP7 platform under
`$FLOW_HOME`. `build/` holds every output and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL with the bound invariants and their failure demonstration; beside them the flow through placement, the floorplan, spare and base checks (with their failure demonstrations), and the sign-off tool's early checks on the placed database; and the bench, coverage, mutants and bound invariants on the changed RTL of release 1.2 |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stage by stage, each from the previous checkpoint, restarted when its inputs' content changes |
| `make views` | the hand-off views in `build/mld/views` |
| `make signoff` | every base stage from the checkout, the base check against release 1.1's sum, the release 1.2 change, its views, `signoff run signoff/eco/mld.toml` into `build/signoff-eco`, then the project's own checks on the changed layout; `build/signoff-eco-steps/summary.txt` keeps the verdicts |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make scan-shift reset-x clock-report loop-slack spares views-check views-read invariants` | the project's own checks, each with a `-fails` target that shows it failing on a bad input |
| `make spare-eco SPARE_CHANGE=FILE` | a metal-only change with the spare cells on a copy of the final database, into `build/mld/spare-trial` (`eco/spare_trial.tcl` is the trial) |
| `make eco-fails` | plants a router marker and sees the ECO stage stop on it (about 47 minutes at 4 threads) |
| `make views-commit pin-table` | copies the abstract, both timing models and both SDCs from the build into `views/`, and writes the pin table of `doc/integration_pins.rst` from the committed abstract |
| `make bump-sources` | regenerates `signoff/mld.sources.toml`, the IR feed points under the bump pads |
| `make signoff-base` | release 1.1's own sign-off: every stage, `signoff/mld.toml` and the project's checks on the base layout |
| `make base-check` | fails unless the base's final database has release 1.1's MD5 sum (`eco/base_final.md5`); `base-check-fails` shows it failing on the placed database |
| `make eco-src eco-synth` | the changed RTL and bench (`eco/rtl.patch`, `eco/bench.patch`) on a copy in `build/mld/eco-src`, and its synthesis for `equiv` |
| `make eco-final eco-gds eco-views eco-picture` | the release 1.2 change (`eco/saturated.tcl`) on the checked base, into `build/mld/eco`, with its GDS, views and picture; `eco-views-commit` copies the small views to `views/eco/` |
| `make eco-nets` | proves on the base netlist that each net the change taps by name carries its function; `eco-nets-fails` shows it failing on a wrong net |
| `make eco-paths eco-taps eco-drc-windows` | worst slack of the change's new paths in both modes at both corners; base paths through the tapped nets before and after; the sign-off DRC's windows against the changed nets, and against the stretches of other nets that the router reworked (found against the base's DEF) |
| `make eco-invariants eco-invariants-fails` | the bound invariants, the new assertions among them, on the changed RTL and bench, and the new assertions firing on planted faults of the changed RTL |

A later full build of the changed design starts from the base: `make signoff` rebuilds
release 1.1's database from `rtl/` and the flow, checks its sum, and makes the change
on it; the changed RTL exists only as `eco/rtl.patch` applied to a copy.

The runs and their records are in `runs/`.
