# Azurite-CFEC

Azurite-CFEC is the receive FEC decoder of one 100G flow of an 800G LR DSP.
Two 56.7 Gb/s line lanes each deliver one soft-decision inner codeword per
lane clock. A Chase decoder per lane decodes the extended Hamming(128,120)
code, elastic buffers carry the info bits and erasure flags into the 1.0 GHz
core, and the core deskews the lanes, deinterleaves the symbols and decodes
RS(544,514) with erasures. Decoded codewords leave on a 120-bit valid/ready
stream, and configuration and counters sit on an 8-bit register ring. The
block is one flat level, `cfec`, in ASAP7 with 14 SRAM macros.

![placement of run r09, units coloured](doc/images/cfec_units.png)

The picture is run r09's finished layout, drawn by `make picture`
(`flow/picture.tcl`) with routing, power and fill hidden: lane 0 (green) and
lane 1 (cyan) along the north edge, the elastic buffer register files at the
centre, the syndromes (purple), key equation (red), Chien search and Forney
(magenta) and codeword buffer (dark green) across the middle, and the
deinterleaver (blue) and codeword buffer macros along the south edge. The
ring (yellow) sits at the west end. Figures below name their run in
`runs/runs.rst`.

## Targets

Run r09 is the last run through sign-off: `make signoff THREADS=12
SIGNOFF_FLAGS=--record` in a clean checkout of commit 0596ec0 (RTL of
c4c7cd1), with the ECO's shift round run again at commit 91b5c33 after it
stopped (`runs/r09_clean_pass.rst`). Its clock nets of the new trees had no
parasitics at sign-off (see Status), so its timing figures leave their wire
out and are marked as such; figures of run r08 stand where r09 has none.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput (bench workload) | at least 100 Gb/s | 100.35 Gb/s | r09 sign-off bench |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | all pass | r09 |
| gate simulation | all pass | synthesized netlist passes; the final netlist could not be read (net names) | r09 |
| netlist against RTL (`rtl`, `equiv`) | proved | r09 could not read its netlist; the renamed netlist of a copy passes rtl and equiv | r09 copy |
| setup, SS, functional | slack at least 0 | -0.08 ps on one endpoint, without the clock nets' parasitics | r09 |
| hold, all corners and modes | slack at least 0 | +3.2 ps worst, without the clock nets' parasitics | r09 |
| clock insertion, SS | at most 350 ps | core_clk 380.8 ps, lane0 205.5, lane1 228.1, ring 109.0, scan_clk 434.6 (clock runs and H-trees without wire) | r09 |
| clock skew, SS and FF | at most 80 ps | SS: core_clk 84.7 ps, lanes 46.9 and 49.5, scan_clk 138.6; FF: core_clk 71.3, scan_clk 108.5 | r09 |
| clock slew | 65 ps in the SDC at every corner; sign-off's 60 ps at TT | sign-off's clocks check passed; one clock gate clone's clock pin at 111.7 ps (TT), 112.0 (SS) | r09 |
| signal slew | Liberty's limit | 94 `SE` pins of clock gates up to 0.502 ns against 0.32 ns at SS | r09 |
| Gray bus spread and path | 250 ps, 800 ps | pass at SS and FF: spread at most 190.1 ps, longest path 552.1 ps (SS) | r09 |
| SLVT share | at most 32% | 1.5% of 146,025 instances | r09 |
| utilization, aspect ratio, die area | 53%, 4:1, at most 61,050 um2 | core 484.00 x 120.69 um (4.01:1), die 61,045 um2 | r09 |
| routing layers, DRC, LVS | M1 to M7, clean | routing, DRC and LVS checks pass | r09 |
| static IR drop | 3% per rail | r09 could not read its netlist; r08: VDD 2.42%, VSS 2.41% | r08 |
| power | | r09 could not read its netlist; r08: 126.8 mW at TT on the bench workload | r08 |
| cells | planned 135,000 (corrected from about 50,000), at most 270,000 | 135,144 synthesized at NUM_LRP = 2 | r09 |

## Status

The block is **not signed off**. Run r09 ended with `SIGNOFF FAIL`: 18
checks passed (lock, size, design, bench, coverage, mutants, placement,
lvs, drc, grid, corners, exceptions, constrained, clocks, sdc, macros,
routing, goals).

Open, by cause:
- Net names. The new tree stage named each net of its clock runs, H-trees
  and leaves after its driver. Verilog gives nets and instances one name
  space, so rtl, structure, crossings, equiv, gatesim, power and ir could
  not read `final.v`, and the parasitics check found 108 clock nets without
  parasitics, which also leaves the timing figures of r09 without their
  wire. Fixed in the flow (commit 89a9739); on a copy of r09's database the
  renamed layout passed rtl, structure, crossings, equiv and parasitics,
  and the scan shift script. Gate simulation, power, IR and timing have not
  run on it.
- Signal slew. 94 `SE` pins of the cloned clock gates at up to 0.502 ns
  against 0.32 ns at SS: the clones join their gate's `scan_en` net. One
  design-rule repair on r09's database with sign-off's parasitics cleared
  them; the flow now has a third ECO round for this (commit bd87f66), which
  has not finished in a run.
- Setup by 0.08 ps on one endpoint, on timing without the clock nets'
  parasitics.
- Clock trees (own script): core_clk misses the 350 ps insertion delay
  (380.8 ps at SS) and the 80 ps skew (84.7 ps), and scan_clk, balanced by
  its domains' means, misses both (434.6 ps, 138.6 ps). The lanes and the
  ring are within both limits. Three structures have been tried at the tree
  stage (the builder with gates cloned by region, H-trees under the
  builder, H-trees with our own leaves) and the best of each domain went
  into r09 (`runs/r09_tree_trials.rst`). On core_clk the limit is the
  builder's seven levels over a 440 um strip and the clock mux's 50 ps at
  SS. One clock gate clone's clock pin is at 112 ps, over the SDC's 65 ps,
  where the balancing pass moved four clone inputs onto a leaf net from up
  to 40 um away.

Next, in order: a clean run of the present flow (net names, third ECO
round), then the clock-pin slew on the balancing pass's moves, then
core_clk's insertion.

The design has one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit c4c7cd1, the last change to `rtl/`
(`doc/spec.rst`, section RTL freeze). A later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit.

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
| `doc/` | specification, interface, RTL notes, design review, flow, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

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
run --early` on the stitched database (`make ci-flow`).

Flow stages, each saving a database under `build/cfec/`; a stage runs again
when the content of its inputs changes:

```
make synth        # Yosys, build/cfec/synth.v
make floorplan    # outline, macros, pins, taps, power grid
make place        # global placement, repair, detailed placement
make scan         # scan chains stitched by location
make check-floorplan
make early        # signoff --early on the stitched database
make cts          # clock trees, balancing, timing and hold repair, scan_clk
make route        # global and detailed routing
make eco          # extraction, three rounds of repair on the routed design, rerouting
make final        # fill, DEF, netlist, database, GDS
make picture      # the layout picture above
make views        # hand-off views under build/cfec/views
make signoff      # everything to GDS, the whole sign-off and the own scripts
```

`make signoff SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. `build/`
may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
