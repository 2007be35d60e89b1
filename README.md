# Azurite-CFEC

Azurite-CFEC is the receive FEC decoder of one 100G flow of an 800G LR DSP.
Two 56.7 Gb/s line lanes each deliver one soft-decision inner codeword per
lane clock. A Chase decoder per lane decodes the extended Hamming(128,120)
code, elastic buffers carry the info bits and erasure flags into the 1.0 GHz
core, and the core deskews the lanes, deinterleaves the symbols and decodes
RS(544,514) with erasures. Decoded codewords leave on a 120-bit valid/ready
stream, and configuration and counters sit on an 8-bit register ring. The
block is one flat level, `cfec`, in ASAP7 with 14 SRAM macros.

![placed layout](doc/images/cfec_place.png)

The picture is the placed design of run r03 (commit b0bcbb7): lane
logic along the north edge, register files at the centre, deinterleaver
and codeword buffer macros along the south edge. Figures below name their
run in `runs/runs.rst`.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput (bench workload) | at least 100 Gb/s | 100.35 Gb/s | sign-off bench, commit c4c7cd1 |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | 12 of 12 runs, 99.8% lines, 99.1% branches, 29/30 and 20/20 | commit 0414ae9 |
| core_clk setup at SS | slack at least 0 | +5.4 ps placed (ideal clocks); -67.6 ps routed | r03, r04 |
| lane clocks setup at SS | slack at least 0 | +742 ps placed | r03 |
| hold at FF | slack at least 0 | -8.3 ps routed | r04 |
| clock insertion | at most 350 ps | about 430 ps on core_clk | r04 |
| clock skew | at most 80 ps | not measured on a routed database | |
| Gray bus spread and path | 250 ps, 800 ps | not measured on a routed database | |
| SLVT share | at most 32% | 0% placed | r03 |
| utilization, aspect ratio | 53%, 4:1 | 44.0% placed (52.9% routed estimate), 4.01:1 | r03 |
| routing layers | M1 to M7 | M1 to M7, 0 overflow, 0 DRC | r04 |
| static IR drop | 3% per rail | not run | |
| cells | planned about 50,000 | 134,406 at NUM_LRP = 2, planned size corrected | r02 |

## Status

The block is **not signed off**. No whole `signoff run` has been made yet,
so there is no SIGNOFF PASS.

Closed:
- specification, interface, design review table, reference model;
- RTL of every unit at full size, with NUM_LRP = 2;
- the testbench: twelve runs pass through `signoff run --only
  lock,design,bench,coverage,mutants`;
- constraints for `func` and `shift`, the flow through placement, the
  floorplan check and `signoff run --early` (all pass in CI);
- crossing entries: the sign-off crossing check passes 9 of 9 on the
  clock-tree database.

Open:
- core_clk misses setup by 67.6 ps and hold by 8.3 ps on the first routed
  database (r04), and its insertion delay is about 430 ps against 350;
- the ECO stage, fill and GDS have not been run to the end, so the layout,
  decks, power, IR, gate-simulation and equivalence checks of sign-off have
  not run;
- the project scripts for Gray buses, clock trees and scan shift have run
  only on test databases;
- RTL freeze is not declared;
- `signoff/pending` lists the locked planned size, which differs from the
  requirements' figure.

The design has one level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the macros' behavioural models |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected output (by `model/gen_cases.py`) |
| `tests/unit/` | unit benches of the RTL groups |
| `flow/` | Tcl flow stages, settings (`cfec.mk`) and the SDC of each mode |
| `scripts/` | the project's own checks for what sign-off does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, RTL notes, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, and the installed open tools: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Use

The test command, which CI runs on every landing:

```
bash .ci/run
```

It runs the model's self-test, `signoff run signoff/cfec.toml --only
lock,design,bench,coverage,mutants` (`make ci-signoff`), and the flow
through placement and scan stitching with the floorplan check and `signoff
run --early` on that database (`make ci-flow`).

Flow stages, each saving a database under `build/cfec/`:

```
make synth        # Yosys, build/cfec/synth.v
make floorplan    # outline, macros, pins, taps, power grid
make place        # global placement, repair, detailed placement
make check-floorplan
make early        # signoff --early on the placed database
make route        # scan, clock trees, routing
make signoff      # everything to GDS, the whole sign-off and the own scripts
```

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
