# frauenfeld-cru

frauenfeld-cru is a 16-channel E1/T1 desynchronizer and clock recovery chip in
IHP SG13G2. A modem interface with a clock-crossing FIFO feeds a deframer that
aligns and descrambles the radio frame's TDM container. An elastic store of
eight 1024x32 SRAM banks holds 8 ms of E1 per channel, and a DPLL with one
shared PI filter steers 16 NCOs that drive the tributary clock and data pins.
The core runs at 100 MHz. Configuration, counters and the memory BIST are
reached over SPI. The chip is one flat level, `cru_chip`, with its pad ring
(76 pads), so the sign-off run of `cru_chip` is its flat timing.

![Routed cru_chip, r23's final database: the units in colour, the eight SRAMs (blue, with their Metal5 stripes) in two blocks with the bank logic in the channel between each pair, the NCO column on the east edge, the 189 spare cell groups in magenta, the top-metal grid, clock buffers in pale yellow and the pad ring in grey (make routed-image)](runs/cru_chip_routed.png)

## Status

The design is revision 2.0 (ID 0x4352_0200). It adds to release 1.1 the
clock gates of specification section 13.8 (195 new, 223 in all), which
bring the core to 20 mW at the workload against the 40 mW goal, and three
corrections: a channel held by a reset, a disable or BIST takes its refill
word from a pointer that counts every byte not written (specification
4.5), a byte's justification event reaches the DPLL in the same visit as
its fill step (4.6), and `spi_mosi` and `spi_cs_n` are timed from the
falling edge of `spi_sclk` as well, for a mode-0 host at 10 MHz (Interface
Specification 4.3). The RTL changes of 2.0 and their reasons are in
`runs/rtl_changes_2v0.rst`.

Its layout is r23 (`runs/r23_es_ctrl_fixes.rst`): the flow of commit
a05c684 from an empty build folder on 8 threads (`make eco` 4,181 s,
`make finish-gds` 872 s, `make views` 117 s), the views committed at
a8cb64d, and `make signoff SIGNOFF_ARGS=--record` on that build at
a8cb64d. It is not signed off: the command gave SIGNOFF OPEN with 29
checks passed, drc with the kit's extra rules among them (6,087 s), and
every project check and failing case of `make signoff` passed. The one
open item is the routing check's count of the 54 bond-pad ports on
TopMetal2, a fault of the command (a `tool:` row in `signoff/pending`, see
Tools), as in every release. Its figures are in the table below and in
`runs/signoff.csv`.

Revision 2.0 is not released or tagged: no release run (one uninterrupted
`make signoff SIGNOFF_ARGS=--record` from a clean clone with an empty
build folder) has been made of it. On this machine r23's steps took
3 h 17 min in all (11,840 s), so one fits in a session. Release 1.1 stays
buildable from its tag.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 5af9150 (tag `v1.0`) | r10 | SIGNOFF OPEN, 29 passed, the routing `tool:` row open |
| 1.1 | 37a0465 (tag `v1.1`) | r15 | SIGNOFF OPEN, 29 passed, the routing `tool:` row open |

The tags are annotated; the commits above name each release where a
checkout carries no tags. Release 1.1 (`doc/release.rst`, section 1) added
178 spare cell groups, a metal-programmable revision field (ID
0x4352_0100) and the metal-only ECO stage to 1.0; its release run r15
(`runs/r15_release.rst`, 6 h 18 min on 8 threads on an earlier machine)
repeated development run r14 byte for byte. Release 1.0's run is r10
(`runs/r10_release.rst`). The RTL of 1.0 is frozen at commit 08a70f2
(ACC_WIDTH = 28), and 1.1 changes only the revision field (7d98d8b).

## Targets and results

Figures come from r23 (`runs/r23_es_ctrl_fixes.rst`, `runs/runs.rst`),
the layout of commit a05c684 signed off at a8cb64d, unless another run is
named. The figures of release 1.1 are in `runs/r15_release.rst` and the
release notes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Modem bytes per modem clock, valid held high | at least 1.0 | 1.0 | r23 bench, +test=workload |
| BIST cycles, all eight banks | at most 12,000 | 10,309 | r23 bench, +test=bist |
| Bench runs passing | all | 12 of 12; 24 of 24 at gate level (synthesis and final routed netlists, zero delay) | r23 bench, gatesim |
| Bench time | at most 40 s, past which sign-off notes that gatesim and mutants slow down | 30.7 s, no note | r23 bench |
| Coverage, lines / branches | 90 % / 90 % | 99.4 % / 99.1 % | r23 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | r23 mutants |
| Core power at the workload (power less pads) | at most 40 mW | 19.99 mW (24.33 mW less 4.33 mW in the pads), typical corner | r23 sign-off power and goals |
| Setup, every mode and corner | met | met: +0.193 ns (func and bist, slow), +14.687 ns (shift, slow), TNS 0 | r23 sign-off slack |
| SPI inputs from the falling edge of `spi_sclk` (mode-0 host at 10 MHz, 40 ns input delay) | met at every corner | `spi_mosi` setup +7.189 / +8.198 / +8.742 ns, `spi_cs_n` recovery +7.213 / +8.208 / +8.781 ns (slow / typ / fast, func and bist) | r23 sign-off slack |
| Hold, recovery and removal, every mode and corner | met | met: hold +0.052 ns (fast, every mode), removal +0.070 ns (fast, `spi_cs_n`), recovery +2.773 ns (slow) | r23 sign-off slack |
| Clock gates' enables, setup / hold | met | +0.849 ns (slow) / +0.275 ns (fast), 223 gates, every mode | r23, `make gating-slack` |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over in every mode and corner | r23 sign-off electrical |
| Clock pin slew at typical | at most 150 ps | 137.06 ps, 0 of 7,266 pins over (spare_4_flop the worst) | r23 sign-off clocks |
| Core utilization | 50 to 56 % | 54.91 % (core 1,299.84 x 2,835 um) | r23, `make check-utilization` |
| Spare cell groups | within 125 um of the logic area | 189 groups, 3,024 cells, 38,407 um2; worst 109.7 um, 99.6 % within 100 um | r23, `make check-floorplan-routed` |
| Revision field | ID 0x4352_0200 | 16 tie pairs read 0x0200 | r23, `make check-floorplan-routed` |
| Scan chains | 4, within 5 % | 1,815, 1,815, 1,815 and 1,816 flops, 0.06 % spread, 5 lockup latches | r23, `make scan-chains` |
| Control outputs known after reset (four-state) | all | all, netlist and RTL | r23, `make four-state` |
| Read capture within 50 um of the pin edge | all banks | 22.7 to 42.5 um | r23, `make check-read-capture` |
| Tributary data to clock skew into 10 pF | at most 2 ns | 1.188 ns slow (tributary 4), 0.665 ns fast (tributary 12) | r23, `make check-pair-skew` |
| Scan shift through every chain | unchanged pattern out | every chain, 0 mismatches | r23, `make scan-shift` |
| Router markers | none | none | r23 sign-off routing |
| Signal layers | Metal1 to Metal5 | every routed signal wire on Metal2 to Metal5 (48,900 nets); the 54 ports on the kit's TopMetal2 bond pads | r23, `make check-signal-layers` |
| LVS | clean | clean (487,790 instances, 51,880 nets, 58 ports compared) | r23 sign-off lvs |
| DRC, density included | clean | clean, with the kit's extra rules (991 markers where a bond pad meets its I/O cell, inside the kit's black boxes, noted and not counted, as in every release); Metal2 42.32 %, worst 800 um window 30.00 % (Metal3 25.94 %) | r23 sign-off drc, `make density-map` on r23's GDS |
| Static IR drop, workload | at most 3 % | VDD 0.14 % (1.72 mV), VSS 0.09 % (1.08 mV) at 20.0 mW in the core | r23 sign-off ir and power |
| DC electromigration of the grid | at most the LEF's limits | worst 0.141 of the limit (workload), 0.616 (BIST) | r23, `make check-em-dc` |
| Static IR drop during BIST, every bank written each cycle | at most 3 % | VDD 1.21 % (14.5 mV), VSS 0.59 % (7.0 mV) at 119.43 mW; logic activity 0.10 assumed, typical corner, an estimate | r23, `make check-ir-bist` |
| Bond list and ball map against the pad ring | all pads | 76 pads, 76 bonded balls, 24 NC | r23, `make check-bond-list` |
| Hand-off views equal to a fresh build | all | 7 of 7 | r23 sign-off rebuilt |
| Die area | at most 7,191,200 um2 | 7,191,200 um2 | r23 sign-off goals |
| Cells at first synthesis | about 31,000 | 39,958 (the spare cells are placed, not synthesized) | r23 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its generated
cases, the complete RTL at full size, the self-checking testbench with its
twelve runs, the constraints of the three modes, and the flow from synthesis
through detailed routing, an ECO stage, the seal ring and metal fill to the
GDS, with the designed floorplan, pad ring, power grid, pin-edge regions,
spare cell groups, revision field, clock gates and stitched scan chains, and
the metal-only ECO stage with its rehearsal. The hand-off views in `views/`
are r23's and equal its build (rebuilt 7 of 7); the timing report
(`doc/timing_report.rst`) and the IR drop report (`doc/ir_report.rst`) are
generated from r23. The project's own checks are written, each
with a failing case, and pass on r23. BIST at gate level: sign-off's
gatesim ran the testbench's `bist` run on r23's final routed netlist and
its synthesis netlist (zero delay, cells from Liberty, three random starts
and all ones), and all eight runs passed (10,309 cycles).

The `resets`, `bist` and `just` runs hold a release of `CH_RESET`,
`CH_ENABLE` and the BIST hold on a byte that straddles two words, and a
DPLL visit in the cycle after a justification byte reaches the store
controller (specification 14.1). The SPI inputs are met from the falling
edge at every corner (table above), so a mode-0 host runs at 10 MHz.

Open: the routing check's `tool:` row (above). 2.0 is not released
(Status). The control mutants fell from 20 of 20 in 1.1 to 17 of 20 on the
gated RTL, since each gate's enable and its registers' own load condition
mask a fault in either; the specification's verification section lists
the survivors and their reasons. The locked testbench checks a release's
first word only within a window of two words, and the BIST case of the
straddling byte is timed from the measured BIST length, so a change of that
length leaves it passing without reaching its byte (specification 14.1).
The spare flops far from other flops take clock buffers in the ECO stage
(19 in r23) to meet 150 ps of clock slew. By the spare groups' one measure
the 1.1 groups leave a point 129.0 um from the nearest group, over the 125
um bound, which the 10 um grid of 1.1's check missed (119.8 um); the 2.0
groups read 109.7 um.

## Metal-only ECO stage

A logic fix after tape-out uses the spare cell groups of revision 1.1 and
changes metal layers only:

    make metal-eco ECO_CHANGE=eco/NAME.toml [METAL_ECO_VARIANT=metal_eco] [METAL_ECO_THREADS=4] [METAL_ECO_TOP_LAYER=Metal3]

The change is a committed file of pin moves (`'INSTANCE/PIN' = "net"`, or
`"open"`, and new nets), described in `eco/tie_low_swap.toml`. The stage
starts from the released routed database (`build/flow/.../eco/6_final.odb`
with its DEF and SDC) and the sealed GDS, and adds, removes, moves, resizes
or re-orients no instance. In a scratch session from the DEF it holds every
unchanged net as special wiring, routes only the changed nets, repairs
antennas by jumpers or a spare diode, and splices their wiring into a copy of
the released database. It then times both databases, writes the variant's
database, netlist and GDS with the flow's final steps, and copies the base
layers' fill and every untouched metal layer's fill from the released GDS,
redrawing metal fill only near the changed wiring. Its summary gives the
wires per layer of the changed and of all other nets, timing before and
after, and its run time. The metal-only rule is judged by sign-off's own
frozen check, and the function by its equiv check against the changed RTL
resynthesized, in a configuration of the change's own
(`signoff/cru_chip_rehearsal.toml` is the rehearsal's).

On release 1.0 the stage test (`eco/tie_low_swap.toml`, two tie-low loads
swapped) rerouted 2 nets on Metal2 and Metal3, left every other net's wiring
unchanged, kept setup at +0.373 ns and hold at +0.039 ns, and took 785 to
983 s on 4 threads; sign-off's frozen check (13 of 13) and timing passed on
its result.

The rehearsal (`runs/r12_eco_rehearsal.rst`) ran the stage on r12's
database with `eco/rehearsal.toml`: metal revision 0x01 (ID 0x4352_0101) and
the scratch bit CONTROL[1] of the `CRU_ECO_REHEARSAL` build on one spare
flop and six spare gates of groups 88, 95 and 96
(`make metal-eco ECO_CHANGE=eco/rehearsal.toml METAL_ECO_VARIANT=rehearsal_eco2
METAL_ECO_TOP_LAYER=Metal4`, 1,873 s on 4 threads on a loaded machine,
1,172 s in an earlier identical run). 23 nets changed, on Via1 to Metal4
only (Metal2 272.7 > 713.6 um, Metal3 374.4 > 1,431.9 um, Metal4 185.3 >
349.7 um), and every other net's wiring is unchanged on every layer; the
stage's timing before and after is the same. Sign-off on the rehearsal
configuration (77 min on 4 cores) gave SIGNOFF FAIL with 27 checks passed:
frozen 14 of 14 (cells added 1 and removed 1, the revision pair's two
halves, resized 0, moved 0, nets rerouted 23), equiv 6 of 6 (7,043 of
7,043 registers, 36 of 36 outputs, 1,264 macro inputs), gatesim 24 of 24,
drc (main rules and density) and lvs clean, every setup and hold figure
equal to r12's. Its three failed checks, electrical, slack and routing,
are the base's own misses with r12's figures (the routing row is the
product's `tool:` row, which had no entry for the rehearsal's name then;
`signoff/pending` has one now). The bench's `rehearsal` and `spi` runs pass
on the ECO netlist at gate level (`make gatesim-rehearsal`, Icarus with
cell delays).
The kit's extra rules were left out of the rehearsal, with the reason in
its configuration.

On r14's database (`make rehearsal`, `runs/r14_eco_fix.rst`), which is the
released 1.1 database byte for byte (r15 rebuilt it identically), the stage took
1,104 s on 4 threads and changed the same 23 nets with the same wiring
figures within 1 um; sign-off on the rehearsal configuration (64 min on 4
cores) gave SIGNOFF OPEN with 29 checks passed: frozen 14 of 14 (added 1,
removed 1, resized 0, moved 0, rerouted 23), equiv 6 of 6, slack 63 of 63
(hold +0.049 ns), electrical 28 of 28, drc (main rules and density), lvs
and gatesim clean, the routing `tool:` row the one open item.
`make gatesim-rehearsal` passed (586 s and 3,618 s).

For revision 2.0, `eco/rehearsal.toml` holds the change picked again for
the gated netlist: SCRATCH on the core_clk spare flop of group 110, which
hangs on the free-running tree, with gates of groups 110 and 103, and the
nets that `make rehearsal-nets` proves on the 2.0 release netlist (17 of
17 on r21's; the reset buffer is `u_core/net4103` since f027fb9). On r21's
database, which the release run r22 rebuilt byte for byte, the stage took
1,351 s on 4 threads and changed 22 nets on Via1 to Metal4 only (Metal2
198.5 > 530.9 um, Metal3 292.6 > 709.9 um, Metal4 258.4 > 304.6 um), every
other net's wiring unchanged, timing before and after the same (setup
+0.634 ns, hold +0.052 ns); sign-off on the rehearsal configuration with
`--record` (109 min on 4 jobs) gave SIGNOFF OPEN with 29 checks passed:
frozen 14 of 14 (added 1, removed 1, resized 0, moved 0, rerouted 22),
equiv 6 of 6, slack 63 of 63 (hold +0.049 ns), electrical 28 of 28, drc
(main rules and density), lvs and gatesim clean, the routing `tool:` row
the one open item; `make gatesim-rehearsal` passed 2 of 2 (339 s and
2,269 s) (`runs/r21_eco_rehearsal.rst`). That change runs at commit
c776619, on the 2.0 database before the store controller's fixes: on r23's
netlist `scripts/rehearsal_nets.py` passes 13 of its 17 claims (three
register-file decode nets and the reset buffer are other nets there), and
it was not picked again for r23. The 1.1 change is the file at tag `v1.1`.
Neither runs in the build or in CI.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/cru_chip.toml --only lock,design,bench,mutants,coverage`,
checks that `tests/cases` are current (`python3 model/make_cases.py --check`),
takes the flow through placement with its checks (`make ci-flow`: every mode's
constraints on the placed design, the floorplan and scan check
`scripts/check_floorplan.py`, which also holds every supply pad 1 um clear of
its neighbours with an I/O filler between and counts the spare groups and
revision pairs, and that check's failing cases)
runs `signoff run --early` on the placed database, and shows that the timing
triage and the gating slack report fail on their bad inputs (`make
test-timing-triage test-gating-slack`) and that the
metal-only ECO stage's connection check finds split and unreached nets
(`make test-metal-eco-pieces`, a few seconds). It took 14 to
33 minutes, depending on the machine's load (17.3 minutes at commit dbd8a58
on an idle machine, 22.8 minutes at c0f43b7 beside a flow run, 20.4 minutes
at be3bbf5 beside sign-off runs, 18.3 minutes and 6 of 6 steps at 9e80d44,
18.9 minutes at 14348fc, 17.2 minutes at b86965c, 13.8 minutes at
9d81d47, 16.3 minutes at 86b5b5a, 14.0 minutes at b8bf718, 17.3 minutes at
6649cbd and 22.5 minutes at 81847cb, from a clean clone with an empty HOME,
beside flow and sign-off runs, on an earlier machine; 8.8 minutes at
ff298d5 on the present one, beside r23's sealed GDS).

`make signoff` rebuilds the chip to GDS (`make eco`, then `make finish-gds`
for the seal ring and fill), writes the hand-off views (`make views`), runs
`signoff run signoff/cru_chip.toml` with every check, with the scan checks
and their failing cases beside it, and then the post-route checks and their
failing cases. On an earlier machine it took 4 h 0 min on 8 threads (r10),
before the kit's extra DRC rules were turned on, 6 h 25 min (r12) and 6 h
18 min (r15) with them, and about 8 h 20 min for 2.0 (r22, stopped). On the
present machine r23's steps took 3 h 17 min on 8 threads
(`runs/r23_es_ctrl_fixes.rst`).
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

| Target | Check |
|---|---|
| `make check-floorplan-routed` | floorplan, chains, every spare group's cells, ties and places, the 16 revision pairs, in the routed database |
| `make check-utilization` | core utilization within 50 to 56 %, with the spare group count and area |
| `make rehearsal` | the ECO rehearsal on the released database: the rehearsal RTL's synthesis, `make rehearsal-nets`, and `make metal-eco` with `eco/rehearsal.toml` up to Metal4 (variant `rehearsal_eco`, which `signoff/cru_chip_rehearsal.toml` reads) |
| `make power-run` | sign-off's power check alone, in its own folder (`POWER_RUN`, default `build/signoff_power`) |
| `make power-breakdown` | sign-off's per-instance power summed by class, unit, register group and clock tree (`scripts/power/`), with each planned gate's estimated saving when `make enable-share` has run |
| `make enable-share` | the testbench's workload run with a probe bound into every clock gate, or `SHARE_PROBE=scripts/power/candidates_1v1.sv` on the 1.1 RTL, counting the enabled or loading share of each |
| `make clock-report` | per corner: macro clock arrivals, buffers, gates, sinks, insertion delay and skew of each tree, gating slack of each kind of gate, hold buffers, and the clock power by class and tree |
| `make gating-slack` | worst setup and hold slack at the clock gates' enable pins in every mode and corner, from sign-off's timing tables (`SIGNOFF_DIR`) |
| `make bench-rehearsal` | the ECO rehearsal's bench runs in the rehearsal and product builds (Icarus) |
| `make rehearsal-nets` | the meaning, connections and fanout of each existing net that `eco/rehearsal.toml` reads, on the base netlist |
| `make gatesim-rehearsal` | the rehearsal bench's `rehearsal` and `spi` runs on the rehearsal's ECO netlist (Icarus, cell delays) |
| `make scan-chains` | chain ports, order, lengths within 5 %, lockups, synchronizer ends |
| `make scan-shift` | patterns flushed through every chain of the netlist (Icarus) |
| `make four-state` | no control output unknown after reset (Icarus, netlist and RTL) |
| `make check-pair-skew` | tributary data to clock skew into 10 pF, slow and fast |
| `make check-read-capture` | capture distance and nothing but flow buffers at the macro pins |
| `make check-em-dc` | DC electromigration of the grid from the sign-off currents |
| `make check-ir-bist` | static IR drop with every bank accessed each cycle |
| `make check-signal-layers` | signal wires on Metal5 and below, ports above it only on bond pads |
| `make check-bond-list` | the integration notes' bond list and ball map against the pad ring |
| `make density-map` | metal coverage by region and 800 um window on the sealed GDS |
| `make test-post-route`, `make test-scan-*`, `make test-finish`, `make test-timing-triage`, `make test-gating-slack`, `make test-density-map`, `make test-timing-report`, `make test-ir-report`, `make test-rehearsal-nets`, `make test-gatesim-rehearsal`, `make test-metal-eco-pieces` | each check or report fails on its bad input |

Reports: `make timing-triage` (a sign-off run's endpoints by unit, clock pair
and path kind, per mode and corner), `make clock-report` (clock arrival at
the macros against their pin and capture registers, insertion and skew per
clock and corner, hold buffers by endpoint class), `make timing-report
RUN=...` and `make ir-report RUN=...` (the generated `doc/timing_report.rst`
and `doc/ir_report.rst` with its drop maps), and `make routed-image` (the
picture above).

Other targets: `make cases` (regenerate the cases), `make bench`, `make place`,
`make route`, `make eco`, `make placed-report`, `make cts-report`,
`make grt-report`, `make views` (GDS, LEF, Liberty per corner, netlists,
SPEF per corner, SDC per mode, in `build/views`) and `make commit-views`
(copies the LEF, Liberty and SDC into `views/`, which sign-off's rebuilt
check compares with `build/views`).
Stages are redone when their inputs' content changes: `scripts/restore_dates.py`
gives unchanged sources their recorded dates in a new checkout.

## Tools

The project needs the installed sign-off command `signoff` (its configuration
is `signoff/cru_chip.toml`, which includes the locked
`signoff/cru_chip.limits.toml`), OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Python 3.11, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT`), and Icarus Verilog for the scan and four-state
simulations. Only `SIGNOFF PASS` from `signoff` counts as signed off. Its
routing check counts the 54 signal ports, which lie on the kit's bond pads
on TopMetal2, as signal nets above Metal5. That item stays open as a fault
of the command (a `tool:` row in `signoff/pending`; signoff 1.6d, tried
again on r09's database, in r10, r12, r15, r22 and r23, counts the same
54), and
`make check-signal-layers` stands in for it. The
chip is one flat level, so the sign-off run of `cru_chip` is its flat timing.
