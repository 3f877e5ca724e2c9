# frauenfeld-cru

frauenfeld-cru is a 16-channel E1/T1 desynchronizer and clock recovery chip in
IHP SG13G2. A modem interface with a clock-crossing FIFO feeds a deframer that
aligns and descrambles the radio frame's TDM container. An elastic store of
eight 1024x32 SRAM banks holds 8 ms of E1 per channel, and a DPLL with one
shared PI filter steers 16 NCOs that drive the tributary clock and data pins.
The core runs at 100 MHz. Configuration, counters and the memory BIST are
reached over SPI. The chip is one flat level, `cru_chip`, with its pad ring
(76 pads), so the sign-off run of `cru_chip` is its flat timing.

![Routed cru_chip, r07 (flow/layout_image.py)](runs/cru_chip_routed.png)

## Status

The chip is not signed off. Run r07 rebuilt it with `make signoff` from a
clean checkout to the sealed and filled GDS, and its whole sign-off run gave
SIGNOFF FAIL. Setup, hold, recovery and removal are met in every mode at the
slow, typical and fast corners, LVS is clean and the project's own checks
pass. The misses, listed in `signoff/pending` with their figures, are the
Metal2 density (32.68 % of the die against 35 %, and two 800 um windows
under 25 %), two pins over 300 fF, one clock pin at 150.12 ps against 150 ps
at typical (the `clocks` check failed, as it had no pending row), and the
routing check's count of the bond-pad ports, which is a fault of the
command (see Tools). The run's record is `runs/signoff.csv`.

Since r07 the flow estimates with layer RC measured on r07's routed nets
(`flow/set_rc.tcl`), which brought setup at global route to within 0.33 ns
of the extraction of the routed base (1.42 ns in r07), and the ECO stage
routes only the nets that it changes, in rounds that repeat until no miss
remains. Run r08 reached the routed base and the ECO stage's first round
with these changes (setup +0.370 ns, hold +0.043 ns in the stage's own
extraction); its GDS and a sign-off run were not made, so every figure in
the table below is still r07's (`runs/r08_layer_rc_and_eco.rst`).

RTL freeze: the RTL has been frozen at commit 08a70f2 (ACC_WIDTH = 28). The
routed runs r04 to r08 asked for no RTL change, since their misses are met
by the flow (buffering, repair margins, fill), and every later change is in
the flow, the constraints and the checks.

From the cell area of r07 (871,932 um2 of standard cells and 1,121,462 um2 of
macros), a core 2,835 um high lies in the 50 to 56 % window for widths from
1,255.6 to 1,406.3 um. The present core of 1,299.84 um gives 54.09 %, so the
die outline stays 2,020 x 3,560 um (die_area_um2 = 7,191,200).

## Targets and results

Figures come from r07, `make signoff` from a clean checkout (see
`runs/runs.rst` and `runs/r07_clean_rebuild.rst`), unless the last column
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Modem bytes per modem clock, valid held high | at least 1.0 | 1.0 | r07 bench, +test=workload |
| BIST cycles, all eight banks | at most 12,000 | 10,309 | r07 bench, +test=bist |
| Bench runs passing | all | 12 of 12, and 24 of 24 at gate level on the ECO netlist | r07 bench, gatesim |
| Coverage, lines / branches | 90 % / 90 % | 99.4 % / 97.7 % | r07 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 (86.7 % / 100 %) | r07 mutants |
| Setup, every mode and corner | met | met: +0.202 ns (func and bist, slow), +11.42 ns (shift, slow) | r07 sign-off slack |
| Hold, recovery and removal, every mode and corner | met | met: hold +0.056 ns (fast), removal +0.071 ns (fast) | r07 sign-off slack |
| Slew and capacitance | Liberty limits | slew met; 2 pins over capacitance (348.8 fF and 307.6 fF against 300 fF) | r07 sign-off electrical |
| Clock pin slew at typical | at most 150 ps | 150.12 ps on one of 7,047 pins | r07 sign-off clocks |
| Core utilization | 50 to 56 % | 54.09 % (core 1,299.84 x 2,835 um) | r07, `make check-utilization` |
| Scan chains | 4, within 5 % | 1,760 to 1,761 flops, 0.06 % spread, 5 lockup latches | r07, `make scan-chains` |
| Control outputs known after reset (four-state) | all | all, netlist and RTL | r07, `make four-state` |
| Read capture within 50 um of the pin edge | all banks | 26.4 to 42.4 um | r07, `make check-read-capture` |
| Tributary data to clock skew into 10 pF | at most 2 ns | 1.376 ns slow, 0.715 ns fast (tributary 12) | r07, `make check-pair-skew` |
| Scan shift through every chain | unchanged pattern out | 11 of 11 checks | r07, `make scan-shift` |
| Router markers | none | none | r07 sign-off routing |
| Signal layers | Metal1 to Metal5 | every routed signal wire on Metal2 to Metal5; the 54 ports on the kit's TopMetal2 bond pads | r07, `make check-signal-layers` |
| LVS | clean | clean (sealed and filled GDS) | r07 sign-off lvs |
| DRC | clean | Metal2 density only: 32.68 % against 35 % (M2.j), 2 windows under 25 % (M2Fil.h) | r07 sign-off drc |
| Static IR drop, workload | at most 3 % | 0.26 % (3.17 mV) at 52.1 mW | r07 sign-off ir and power |
| DC electromigration of the grid | at most the LEF's limits | worst 0.195 of the limit (workload), 0.653 (BIST) | r07, `make check-em-dc` |
| Static IR drop during BIST, every bank written each cycle | at most 3 % | 1.33 % (15.9 mV) at 130.3 mW; logic activity 0.10 assumed, typical corner, an estimate | r07, `make check-ir-bist` |
| Cells at first synthesis | about 31,000 | 39,265 | r07 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its generated
cases, the complete RTL at full size, the self-checking testbench with its
twelve runs, the constraints of the three modes, and the flow from synthesis
through detailed routing, an ECO stage, the seal ring and metal fill to the
GDS, with the designed floorplan, pad ring, power grid, pin-edge regions and
stitched scan chains. The project's own checks are written, each with a
failing case, and pass on r07. No supply pad abuts another pad, and the
floorplan check now fails a ring in which one would.

Open, with figures in `signoff/pending`: Metal2 density, two pins over the
capacitance limit, one clock pin 0.12 ps over at typical, and the bond-pad
ports in the routing check. r07's `make signoff` was not one uninterrupted
invocation: its ECO stage crashed in the router's antenna repair, and the
run was started again on the same routed base once the stage was fixed
(`runs/r07_clean_rebuild.rst`). The bench takes 59 to 65 s of CPU time,
over the 40 s past which sign-off notes that gatesim and mutants slow down.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/cru_chip.toml --only lock,design,bench,mutants,coverage`,
checks that `tests/cases` are current (`python3 model/make_cases.py --check`),
takes the flow through placement with its checks (`make ci-flow`: every mode's
constraints on the placed design, the floorplan and scan check
`scripts/check_floorplan.py`, which also holds every supply pad 1 um clear of
its neighbours with an I/O filler between, and that check's failing cases)
runs `signoff run --early` on the placed database, and shows that the timing
triage fails on its bad inputs (`make test-timing-triage`). It took 18 to 33
minutes, depending on the machine's load (19.5 minutes at commit 053d623).

`make signoff` rebuilds the chip to GDS (`make eco`, then `make finish-gds`
for the seal ring and fill), runs `signoff run signoff/cru_chip.toml` with
every check, and then the project's own checks and their failing cases.
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

| Target | Check |
|---|---|
| `make check-utilization` | core utilization within 50 to 56 % |
| `make scan-chains` | chain ports, order, lengths within 5 %, lockups, synchronizer ends |
| `make scan-shift` | patterns flushed through every chain of the netlist (Icarus) |
| `make four-state` | no control output unknown after reset (Icarus, netlist and RTL) |
| `make check-pair-skew` | tributary data to clock skew into 10 pF, slow and fast |
| `make check-read-capture` | capture distance and nothing but flow buffers at the macro pins |
| `make check-em-dc` | DC electromigration of the grid from the sign-off currents |
| `make check-ir-bist` | static IR drop with every bank accessed each cycle |
| `make check-signal-layers` | signal wires on Metal5 and below, ports above it only on bond pads |
| `make test-post-route`, `make test-scan-*`, `make test-finish`, `make test-timing-triage` | each check fails on its bad input |

Reports: `make timing-triage` (a sign-off run's endpoints by unit, clock pair
and path kind, per mode and corner) and `make clock-report` (clock arrival at
the macros against their pin and capture registers, insertion and skew per
clock and corner, hold buffers by endpoint class).

Other targets: `make cases` (regenerate the cases), `make bench`, `make place`,
`make route`, `make eco`, `make placed-report`, `make cts-report`,
`make grt-report`, `make views` (LEF, Liberty per corner, netlist, SPEF, SDC).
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
of the command (a `tool:` row in `signoff/pending`), and
`make check-signal-layers` stands in for it. The
chip is one flat level, so the sign-off run of `cru_chip` is its flat timing.
