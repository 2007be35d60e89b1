# Azurite-CFEC

Azurite-CFEC is the receive FEC decoder of one 100G flow of an 800G LR DSP.
Two 56.7 Gb/s line lanes each deliver one soft-decision inner codeword per
lane clock. A Chase decoder per lane decodes the extended Hamming(128,120)
code, elastic buffers carry the info bits and erasure flags into the 1.0 GHz
core, and the core deskews the lanes, deinterleaves the symbols and decodes
RS(544,514) with erasures. Decoded codewords leave on a 120-bit valid/ready
stream, and configuration and counters sit on an 8-bit register ring. The
block is one flat level, `cfec`, in ASAP7 with 14 SRAM macros.

![placement of run r16, units coloured](doc/images/cfec_units.png)

The picture is the finished layout of run r16 (Release 1.0), drawn by
`make picture` (`flow/picture.tcl`) with routing, power and fill hidden:
lane 0 (green) and lane 1 (cyan) along the north edge, the elastic buffer
register files at the centre, the syndromes (purple), key equation (red),
Chien search and Forney (magenta) and codeword buffer (dark green) across
the middle, and the deinterleaver (blue) and codeword buffer macros along
the south edge. The ring (yellow) sits at the west end. Run r18, the
design of Release 1.1, has the same synthesis and placement; no picture
of its finished layout was drawn while its database existed. Run r20's
layout, of the flow on main, is in the Status section. Figures below name
their run in `runs/runs.rst`.

## Release 1.1

Release 1.1 is the design of run r18 (`runs/r18_clean_run.rst`), commit
60d154f with the RTL of c4c7cd1, built in a fresh clone with an empty
build folder and an empty `HOME`, at 12 threads:

```
make signoff THREADS=12 SIGNOFF_FLAGS=--release
```

Sign-off's verdict, as the tool printed it:

```
SIGNOFF PASS cfec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
```

`report.json` gives `verdict` PASS and `release` true. `lock` did not
apply in the clone, which sits outside the project's working tree;
`signoff run --only lock` passes in the working tree. A separate
`signoff run --record` on r18's database (`SIGNOFF PASS cfec: 27 passed`)
wrote `runs/signoff.csv`.

Release 1.1 goes to the better of run r18 and run r20, the clean run of
the flow on main (`runs/r20_clean_run.rst`), and to r20 only if none of
its clock figures is worse than r18's. r20 is better on every clock but
`ring_clk`, whose insertion, skew and tree-pin slew are worse than r18's,
and sign-off fails r20 (Status, below), so r18 is released; the commit
that added this section declares it. The hand-off views of Release 1.1 are
not made: `make views` needs r18's final database, which was not kept, and
rebuilding commit 60d154f takes about 3.5 hours at 12 threads. The last
views made are Release 1.0's (integration notes, section Release).

The project's own scripts on r18's database, with sign-off's parasitics:

| script | result |
|---|---|
| `gray_bus` (SS, FF) | pass: spread at most 162.9 ps (SS) and 89.9 ps (FF), longest bit path 523.4 ps and 324.3 ps |
| `cell_mix` | pass: SLVT 1.5% of 147,199 instances |
| `check_floorplan` | pass (r18 predates the lane-clock span row, which fails on its placement) |
| `four_state` | pass |
| `scan_shift` | pass |
| `clock_tree` (both modes, SS, TT, FF) | **fail**, on the misses below |

The block is not signed off, because `clock_tree` fails. Release 1.1
carries these misses against the specification, from r18's database with
sign-off's parasitics, each on the pending list (`signoff/pending`):

| miss | limit | r18 figure | what limits it |
|---|---|---|---|
| clock insertion at SS, core_clk | 350 ps | 385.9 ps | the mux (42 ps), the tree builder's seven levels over the 440 um strip, a tree-stage slew buffer (41 ps) and the clock gate (32 ps) |
| clock insertion at SS, lane1_clk | 350 ps | 350.8 ps | lane 1's counter bank and configuration registers by the ring at the west end, so its flops span 375 um |
| clock insertion at SS, scan_clk | 350 ps | 428.7 ps | its run to core_clk's mux on top of core_clk's tree |
| clock skew at SS | 80 ps | core_clk 92.4 ps, scan_clk 92.4 | the builder's levels over the strip; scan_clk shares core_clk's tree |
| tree-pin slew | the SDCs' 65 ps | 85.7 ps at SS and 80.5 at TT (a lane 0 clock gate), core_clk 75.3, lane1_clk 67.7 | the balance moves flop groups onto nets after the slew repair; register-file clock pins (25 fF) on lane leaf nets |

At FF every skew is within 80 ps (core_clk and scan_clk 69.5). Release
1.0 (run r16, commit 416ba79) is superseded; its record is
`runs/r16_release_run.rst`, and its views remain listed in the integration
notes.

Release 1.1 has the RTL of c4c7cd1, which carries two faults in the
crossing from the lanes into the core, mended on main by commit 8a37662
(section RTL freeze):

- A core reset alone is followed by no flush, so words written before and
  during the reset reach the deskew, which can align on them. Codewords
  then come out wrong or a frame late, and `ALIGN_LOSS` counts a loss.
- A core reset that starts within a few ns of a lane reset's release can
  clear one pointer of that lane's buffer and not the other. The core
  then sees up to 127 words in the 64-word buffer, `OVERFLOW` counts
  words on a buffer that is not full, and replayed words are decoded.

Read from the RTL of c4c7cd1 and not simulated on it: a reset of both
lanes after every core reset, starting at least 20 ns after the core's
release, makes the old design flush, and keeping every edge of a core
reset at least 20 ns away from every edge of a lane reset avoids the
one-sided clear. The one finished layout of the mended RTL, run r22, fails
sign-off (section Status), so Release 1.1 remains the release.

## Targets

The figures come from run r18, the run of Release 1.1, on its database
with sign-off's parasitics, where the row names no other source. Rows
marked r16 come from run r16, which has the same RTL; r18's sign-off
passed the same checks, and its record keeps no figure for them.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput (bench workload) | at least 100 Gb/s | 100.35 Gb/s | r16 (same RTL) |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | all pass; lines 99.8%, branches 99.1%, mutants 96.7% | r16 (same RTL) |
| gate simulation | all pass | 24 of 24, synthesized and final netlists | r16; r18's gatesim check passed |
| netlist against RTL (`rtl`, `equiv`, `structure`, `crossings`) | proved | pass | r18 |
| setup, all corners and modes | slack at least 0 | +17.5 ps (func, SS); shift +7012.4 ps | r18 |
| hold, all corners and modes | slack at least 0 | +3.1 ps (func, FF), +2.0 ps (shift, FF); +25.0 ps and +20.4 (SS), +16.8 and +12.0 (TT) | r18 |
| clock insertion, SS | at most 350 ps | **missed**: core_clk 385.9 ps, lane1 350.8, scan_clk 428.7; lane0 276.3, ring 152.4 (own script, sign-off's parasitics) | r18 |
| clock skew, SS and FF | at most 80 ps | **missed** at SS: core_clk 92.4 ps, scan_clk 92.4 (lane0 75.4, lane1 72.7, ring 3.9); FF within: core_clk 69.5, scan_clk 69.5, lane0 50.9, lane1 55.2, ring 4.1 | r18 |
| port registers against the clock's mean | at most 50 ps (sign-off) | pass (sign-off's `clocks`); r16: core_clk 43.2 ps (SS) | r18, r16 |
| clock slew | 65 ps in the SDC at every corner; sign-off's 60 ps at TT | sign-off's register clock pins pass (r16: 46.6 ps at TT); own script **missed**: worst tree pin 85.7 ps (SS), 80.5 (TT) in functional mode, 85.7 and 81.1 in shift mode | r18 |
| signal slew | Liberty's limit | pass (sign-off's `electrical`); r16: worst 294.8 ps against 320 ps at SS | r18, r16 |
| Gray bus spread and path | 250 ps, 800 ps | pass at SS and FF: spread at most 162.9 ps, longest path 523.4 ps (SS) | r18 |
| SLVT share | at most 32% | 1.5% of 147,199 instances | r18 |
| utilization, aspect ratio, die area | 53%, 4:1, at most 61,050 um2 | core 484.00 x 120.69 um (4.01:1), die 61,045 um2, 52.5% | r16 (same floorplan and placement) |
| routing layers, DRC, LVS | M1 to M7, clean | routing, DRC and LVS checks pass | r18 |
| static IR drop | 3% per rail | 2.42% | r18 |
| power | | 127.9 mW at TT on the bench workload, 14.1 mW in the clock network | r18 |
| cells | planned 135,000 (corrected from about 50,000), at most 270,000 | 135,144 synthesized at NUM_LRP = 2, 147,199 placed | r18 |

## Status

Release 1.1 (above, run r18 at commit 60d154f) is the released design, and
it is not signed off: sign-off passes from a clean checkout with
`--release`, and every own script passes except `clock_tree`. The Targets
table gives its figures. Its hand-off views and layout picture are not
made (section Release 1.1), and its RTL has the two reset faults listed
there.

Main carries the mended RTL of commit 8a37662 and a bench of twelve runs
with two new ones, `reset_flush` (a 300-cycle core reset under full-rate
traffic, then a core reset started from 6 ns before to 8 ns after a lane
reset's release, in 0.5 ns steps on both lanes) and `search_stall`, which
merges the former `search` and `stall`. On that RTL, at commit 816492a,
sign-off's `design`, `bench`, `coverage` and `mutants` checks pass (lines
99.8%, branches 99.1%, mutants 29 of 30 and 20 of 20 in control logic),
as do the unit benches and sign-off's `crossings` check on the synthesized
netlist. `reset_flush` fails on the RTL of Release 1.1. The flow on main
is r20's with one stage added after the last, `flow/eco_hold.tcl`
(commit ed01fb2), the die capped at 61,050 um2 (commit c1dd860), and the
tree stage's slew repair splitting distribution nets between parallel
drivers (below).

The mended RTL has a finished layout, run r22, which sign-off fails on its
die area alone. Run r21, the flow
from a clean checkout of commit ea6c15a (`runs/r21_clean_run.rst`), was
stopped in the ECO's shift round; its databases stayed in its build
folder, and run r22 (`runs/r22_continued_run.rst`) went on from its
functional round with the flow of commit ed01fb2 to the finished database,
GDS and picture. Each ECO round took about 90 minutes on this machine (r20:
about 30). In the flow's own views the last stage ended at +16.96 ps of
setup, and the new last hold stage (`flow/eco_hold.tcl`, each mode with
the fast corner alone, as sign-off times it) read +4.90 ps in shift mode,
added one buffer, and read +6.90 ps in functional mode.

Sign-off of r22 (`make signoff THREADS=12 SIGNOFF_FLAGS=--release` in its
clone, after a `--record` run of the moving figures that wrote
`runs/signoff.csv`) fails on the die area alone:

```
FAIL  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 61086 (at most 61050)
SIGNOFF FAIL cfec (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
```

`slack` passes (setup +13.5 ps, hold +5.6 ps; r20's shift-mode miss did
not recur), as do `clocks`, `electrical`, `drc`, `lvs`, `ir`, `power`
(125.09 mW) and `record`. The floorplan sized the core from the mended
RTL's slightly larger synthesis (18,048 um2 against 18,029) to 484.326 x
120.690 um, a die of 61,085.6 um2. Commit c1dd860 caps the die at the
specification's 61,050 um2 by narrowing the core, which gives back r16 to
r20's outline (484.002 x 120.690 um, 61,045.1 um2); run r23, a clean
checkout of c1dd860 at 12 threads, passed the floorplan check on its
scanned database, routed with 0 violations, and finished the ECO's
functional round (setup +20.14 ps, hold +10.00 in its view); it was ended
in the shift round (`runs/r23_clean_run.rst`). On its
routing's extraction core_clk reads 270.9 to 358.4 ps at SS (skew 87.5),
over the 350 ps and 80 ps limits, with 87.6 ps of slew on the trunk's root
net: the tree stage's trunk wire model under-reads its long trunk nets
(placement estimate 244.4 to 319.1 ps). A trunk in twelve segments was
tried at the tree stage and rejected (skew 92.1 ps on the estimate). r23
was ended in its shift round, and its databases were not kept.

Run r24, a clean checkout of a611f6d at 12 threads
(`runs/r24_split_trunk.rst`), reached the routing's extraction with r23's
trees (core_clk 269.3 to 358.6 ps, skew 89.3) and was stopped there: the
ECO stages and sign-off take about nine hours more on this machine. On its
routing, `make clock-fit` (new) set the trunk model against the
extraction: it reads the trunk's arrivals 11.0 ps early on average, and
the root net 34.7 ps under its 86.7 ps of slew, whose wire reads
0.196 fF/um against the model's 0.143. The latest register sat behind a
slew-repair buffer that put 8 of a segment's 14 ribs a stage behind the
rest. The tree stage now splits a distribution net over the slew target
between its driver and a copy beside it, so every load keeps its depth
(`split_distribution_slew` in `flow/clock_slew.tcl`). Trial t24, on r24's
scanned database and routed, read core_clk at 263.0 to 329.1 ps (skew
66.0) on its extraction, within 350 and 80 ps, with lane0_clk 30.5 and
lane1_clk 36.6 ps of skew; its worst clock net was 86.4 ps, a root copy
that the split by count gave a load on each side. The flow on main takes
the grouping with the smaller reach; as trial t24 C, routed, it reads
core_clk at 252.4 to 325.2 ps (skew 72.7) on its extraction, lane0_clk
30.9 and lane1_clk 26.8 ps of skew, and 72.3 ps on its worst clock net,
the west root leg (three nets over 65 ps). A trunk model with the extracted capacitance (trial
t24 B) needed a stage more on the root's legs (342.0 ps on its estimate)
and was not taken. No ECO or sign-off ran on these trees.

Run r25, a clean checkout of 726fcfb at 12 threads
(`runs/r25_eco_routing.rst`), reached its routed database and extraction
in 58 minutes on a faster machine and reads, on its routing's extraction, core_clk at 253.8 to
324.8 ps (skew 70.9), lane0_clk 30.3 and lane1_clk 27.0 ps of skew, and
73.0 ps on its worst clock net, the west root leg: insertion and skew
within the limits, tree-pin slew not. Its ECO showed why every ECO round
costs as much as the route stage: each round runs `pin_access` inside the
incremental global route, which then takes the detailed wires of every net
(145,146 of 145,146), so each round's detailed route routes the whole
design again, clock trees included. With the wires kept (commit 96a3b48)
the router stopped in its first pass on DRT-1231 at a scan-enable pin
that crosses a boundary of the pass's worker tiles; every such stop was on
a flop's scan pin, and with all scan nets rerouted instead the routing ran
slower than a full one. No ECO stage of r25 finished and no sign-off ran
on it.

Run r27 (`runs/r27_clean_run.rst`) is the last run of the mended RTL, with
the tree stage of commit 9ef0dba (trunk nets split against 45 ps, one
repeater on each leg of a clock mux) and the ECO of commit b0b10dc, at 12
threads; its stages up to scan are r26's databases, whose inputs did not
change, and its tree stage ran at 6 threads in trial c27. On its routing's
extraction the project's `clock_tree` passes at SS in both modes and at FF
in functional mode: every tree pin, buffer inputs and clock-gate clock pins
included, reads at most 54.3 ps at SS (the root's legs read 91.0 and 86.3
on t26), core_clk 273.1 to 327.1 ps with 54.0 ps of skew, scan_clk 274.1
to 331.0 with 57.0. The ECO's rounds now keep the wires of every clock net
that they do not change and route the signal nets again (doc/flow.rst,
Routing of a round), but after r27's functional round the same script
fails at SS: core_clk reads 73.3 ps at a Chien clock gate's clock pin and
72.8 ps of skew (264.3 to 337.1 ps), so that change does not hold the
trees, and why the pins move was not traced. The rounds' setup repair
removes no buffer: main's
functional round before commit b0b10dc stopped on GRT-0703 on trial t26's
routing. r27 finished the ECO's functional round (routed, 0 violations)
and was ended in the shift round; the rounds after it, the finished
layout and sign-off did not run. Its databases are in its build folder,
and `make final` goes on from the last finished round. The last finished
layout of the mended RTL is still r22 (RTL of 8a37662, flow of ed01fb2).

The own scripts on r22, with sign-off's parasitics: `gray_bus` (spread at
most 143.6 ps, longest path 455.8 ps at SS), `cell_mix` (SLVT 1.4% of
145,597 instances), `check_floorplan` (before commit a2897d6 added its die
rule, which fails r22), `four_state` and `scan_shift` pass.
`clock_tree` fails at SS, TT and FF in both modes on one tree pin,
`core_trunk_rib14/A`, at 87.5 ps (SS), 86.2 (TT) and 89.4 (FF) against
the SDCs' 65; every insertion is within 350 ps and every skew within 80
(SS: core_clk 246.8 to 325.4 ps, skew 78.6; scan_clk 259.0 to 337.6,
78.6; lane0_clk 47.4; lane1_clk 45.1; ring_clk 8.6). Figures in
`runs/r22_continued_run.rst`. r22's views were written (integration notes,
section Release); r22 is not released, since sign-off fails it.

![finished layout of run r22, units coloured](doc/images/r22_units.png)

The finished layout of run r22, the mended RTL, drawn by `make picture` on
its database (commit ed01fb2's flow), with the colours above.

Closed since run r10 (records r11 to r18 in `runs/`): setup and hold in
both modes at every corner, signal slew, port registers against the
clock's mean, and a sign-off pass from a clean checkout (r16, r18).

The flow on main is the fifth attempt at the clock trees, run from a clean
checkout of commit a40dadc as run r20 (`runs/r20_clean_run.rst`): each
domain but the ring gets a trunk with ribs along the strip on M6 and M7 at
twice the minimum spacing, ribs that reach far stand among their loads,
the tree stage estimates the distribution with a model fitted on a routed
trial, the macros' clock pins have buffers of their own, `scan_clk`
reaches the core's mux through one buffer, and a placement step brings
lane 1's stray registers back to lane 1 (its flops span 231.9 um in x,
against 375.0). On r20's finished layout with sign-off's parasitics (ps):

| clock | SS insertion | SS skew | FF skew | tree-pin slew SS / TT | r18: SS insertion, SS skew |
|---|---|---|---|---|---|
| core_clk | 246.4 to 321.3 | 74.9 | 56.9 | 63.4 / 59.0 | 293.5 to 385.9, 92.4 |
| lane0_clk | 182.4 to 215.4 | 33.0 | 29.5 | 55.1 / 50.8 | 200.9 to 276.3, 75.4 |
| lane1_clk | 185.2 to 221.9 | 36.7 | 31.4 | **66.2** / 62.9 | 278.2 to 350.8, 72.7 |
| ring_clk | 168.9 to 179.9 | 11.0 | 10.7 | 40.4 / 37.6 | 148.5 to 152.4, 3.9 |
| scan_clk (shift) | 250.6 to 325.4 | 74.9 | 56.9 | **66.2** / 62.9 | 336.4 to 428.7, 92.4 |

Every insertion and skew is within the specification's 350 ps and 80 ps at
every corner, and `clock_tree` passes at TT and FF; at SS it fails on one
tree pin, `lane1_trunk_rib16/A`, at 66.2 ps against the SDCs' 65. r20 has
6,634 hold buffers (r18: 9,915), 5 clock buffers and the gate after
core_clk's mux (r18: 9 buffers), setup +6.8 ps and 124.6 mW. Sign-off
fails it:

```
SIGNOFF FAIL cfec (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
```

`slack` fails on one endpoint, `lane0_rel[373]` into lane 0's flop in shift
mode at FF, by 4.4 ps, which the flow's shift round did not see; `record`
fails because r20's power and wire length are lower than r18's recorded
figures by more than the record allows. r20 is not released: its ring_clk
is later, wider and slower in slew than r18's, and sign-off fails it.

![finished layout of run r20, units coloured](doc/images/r20_units.png)

The finished layout of run r20, drawn by `make picture` on its database,
with the colours above. The ring's registers (yellow) now stand near the
centre (x = 196 to 204 um), beside lane 0's register files:
with lane 1's registers held next to lane 1, the ring's configuration bus
pulls them 200 um east of ring_clk's pin on the west edge, and ring_clk's
run takes two buffers. Holding them beside their pins too gave ring_clk
112 ps at the tree stage, but widened lane0_clk's skew by 30 ps and left
the lane 1 crossings 53 ps of their 800 ps bound (trial T in r20's record).

Open (the first on the pending list, `signoff/pending`, with its cause):
- Clock targets of the released design (r18): insertion at SS, core_clk
  385.9 ps, scan_clk 428.7 ps, lane1_clk 350.8 ps, against 350; skew at SS,
  core_clk and scan_clk 92.4 ps, against 80; tree-pin slew 85.7 ps at SS
  and 80.5 at TT, against 65. The best figures reached are r20's above,
  whose only clock miss is 66.2 ps of slew at SS.
- r20's sign-off: one shift-mode hold endpoint at FF (-4.4 ps) and the
  record; and ring_clk's placement, which keeps r20 behind r18.
- The views and picture of Release 1.1, which need a rebuild of 60d154f.
- A signed-off layout of the mended RTL (commit 8a37662) and a release
  that carries it; until then Release 1.1 has the reset faults listed in
  its section. r22 fails sign-off's die-area goal (61,086 um2 against
  61,050), which the flow now caps (commit c1dd860; run r23, which built
  the capped outline, was ended in the ECO's shift round),
  and the own `clock_tree` on one tree pin of core_clk's trunk,
  `core_trunk_rib14/A`, 87.5 ps at SS against 65. r23's and r24's core_clk
  miss insertion and skew at SS on the routing's extraction (358.6 ps,
  89.3); the parallel drivers bring the flow on main within both (trial
  t24 C: 325.2 ps, 72.7), and the root's legs, about 100 um of trunk each,
  still read over 65 ps of slew there (72.3 ps; r25: 73.0). A full run of
  the flow on main, ECO and sign-off included, took about eleven hours on
  r24's machine and would take about seven on r25's (r20's: under four),
  because each of the ECO's up to six routed rounds routes the whole design
  again;
  an ECO routing that keeps the unchanged nets' wires stops on DRT-1231
  (run r25).
- The known issues below: clock-gate clock pins over the SDC's 65 ps in
  the reported run of commit 7648000 (worst 68.97 ps at FF). On run r27's
  routing every tree pin reads at most 54.3 ps at SS, and after its ECO's
  functional round 73.3 ps on a Chien clock gate; the ECO's rounds move
  the clock pins, and no finished layout exists (r27 was ended in the
  shift round).

The design has one level, so flat timing across a hierarchy does not apply.

## Known issues

These items break the SDC's clock-path slew limit, although the sign-off
command on this machine does not report them. They were reported, under
these names, for a clean-checkout run of commit 7648000 with the README's
command (figures as reported; that run's databases are not here):

| item | pins over 65 ps | worst (SDC limit 65 ps on clock paths) | state |
|---|---|---|---|
| cfec:electrical:slew/func/SS | 10 | `u_core.u_chien.g_bank[2].g_row[0].u_place_gate.u_gate_clone2/CLK` 66.82 ps, `u_core.u_chien.g_bank[6].g_row[2].u_place_gate.u_gate_clone2/CLK` 66.73 ps | **miss**, open |
| cfec:electrical:slew/func/TT | 3 | the same pins, 65.67 and 65.56 ps | **miss**, open |
| cfec:electrical:slew/func/FF | 14 | the same pins, 68.97 and 68.85 ps | **miss**, open |
| cfec:electrical:slew/shift/SS | 10 | the same pins, 66.82 and 66.73 ps | **miss**, open |
| two more cfec:electrical items, not named in the report | | | **miss**, open |

The pins are clock gates' clock pins, which OpenSTA holds to the SDC's
clock-path limit as register clock pins. Both named ones are loads of
`core_trunk_rib90_net`: 16 Chien clock gates within 5 by 3.5 um, which the
tree stage estimates at 44.8 ps and run r26 (a clean clone of 7648000 on
this machine, to its routing) reads at 54.9 ps on the routing's
extraction; the ECO routes the clock trees again in each round, and the
reported run read them at 66.82 ps (SS) and 68.97 (FF).

The flow on main splits ribs against 40 ps and trunk nets against 45 ps
on the tree stage's estimate, gives each leg of a clock mux a repeater, and
keeps the clock nets' routing through the ECO's rounds (doc/flow.rst,
Clock wire model and Routing of a round). On run r27's routing, before
the ECO, every register, clock-gate and buffer clock pin reads at most
54.3 ps at SS and 52.7 ps at FF; after the ECO's functional round the
worst reads 73.3 ps at SS, on
`u_core.u_chien.g_bank[3].g_row[2].u_place_gate.u_gate_clone2/CLK`, one
of the same Chien clock gates. The items stay open with the reported
figures: no finished layout of this flow exists, and the one ECO round
that ran moved the pins over the limit. Records:
`runs/r26_clock_gate_slew.rst`, `runs/r27_clean_run.rst`.

## RTL freeze

The RTL was frozen at commit c4c7cd1, the RTL of Release 1.1. Commit
8a37662 changed `rtl/` after the freeze, for a fault report on resets
under traffic: every lane reset now clears both pointers of its elastic
buffer, and the core flushes both buffers after its own reset
(specification, sections Deskew, Crossings and RTL freeze). It is the last
change to `rtl/`, and the RTL on main is frozen there. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in
its commit. No ECO script or metal patch exists for an earlier layout, so
none stays behind for the mended RTL; the flow's ECO rounds are stages of
`make`.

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
make eco          # extraction, three rounds of repair on the routed design, the last stage, hold at FF per mode, rerouting
make final        # fill, DEF, netlist, database, GDS
make picture      # the layout picture above
make views        # hand-off views under build/cfec/views
make signoff      # everything to GDS, the whole sign-off and the own scripts
```

`make signoff SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and
`make signoff SIGNOFF_FLAGS=--release` adds the release bars (runs r16, r18, r20).
The tool refuses both flags in one run, since a release run compares its
figures with the record: write the record in a run of its own.

Analysis of a build, each printing or writing a report:

```
make clock-rc         # clock wire R and C per clock and level, from final.odb and sign-off's SS extraction
make clock-compare COMPARE_ODB=db COMPARE_PARASITICS=placement|global_route|file.spef [COMPARE_MODE=shift]
                      # flop clock arrivals per clock, a histogram and the latest register's clock path
make hold-trace       # hold buffers by the stage that inserted them and the pins that they end on
```
`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
