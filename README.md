# Tineola-VRF

Tineola-VRF is the vector register file of one server CPU core: 256
physical registers of 512 bits, built in ASAP7 for 850 MHz at the SS corner.
Four copies of the hardened lane bank `lane_bank` (one 128-bit lane of every
register, 24 two-port SRAM macros each) sit 2x2 around a spine in the top
level `vrf`, which holds the scheduler ports, the cross-lane dword permute,
the L2 fill bus pipeline and an APB register block on its own clock.

The specification is in `doc/` (the Tineola-VRF Interface Specification,
Implementation Plan, Design Review, Protocol Models and Integration Notes). Run records are in
`runs/`. The tools, their versions and which tool runs each step are listed
in `tools/README.rst`.

## Targets and measured results

Release 1.6 is release 1.5 with a metal-only fix of its top: the `OVF` bits
of `ERR_STATUS` and `IRQ_ENABLE` (Interface Specification, section 5.6.2)
made by rewiring spare cells, with the lane bank unchanged. The table gives
each target of the specification with the figure measured by run 037,
built from a clean checkout of commit 16714e4. Where the fix's top (`vrf_eco`)
and release 1.5's top (`vrf`) differ, both are given.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +43.8 ps, top +157.4 ps (release 1.5's top +158.0 ps), flat met (+123.7 ps) | 037 |
| Hold at SS and FF, uncertainty 8 ps | met | at FF: lane bank +7.5 ps, top +9.8 ps, flat +7.5 ps; at SS: +18.6, +25.7 (release 1.5's top +26.0) and +22.7 ps | 037 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat, on both tops | 037 |
| Lane bank port budgets | each side of every crossing within its share | least room of the top's side 11.7 ps (release 1.5's top 11.8 ps), of the lane bank's side 5.7 ps, in all four placements, both corners and modes | 037 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 037 |
| Lane bank utilization | 53 % (outline fixed at RTL freeze) | 51.9 %, spares included | 036, unchanged in 037 |
| Channels between lane banks | at most 12 um | 11.592 um | 036, unchanged in 037 |
| Port register spread | at most 30 ps | 27.0 ps at SS, 18.0 ps at FF | 037 |
| Static IR drop, lane bank | 0.7 % | sign-off command, macros at the model's 4.7 mW: 0.6414 % VDD, 0.6316 % VSS; own check, macros at 1.5 mW: 0.294 %, 0.340 % | 037 |
| Static IR drop, top | 1.8 %, each lane bank at 60 mW | 1.426 % VDD, 1.497 % VSS (sign-off command), both tops | 037 |
| Static IR drop, summed | 2.5 %, macros at 1.5 mW | 1.720 % VDD, 1.837 % VSS (top from sign-off, lane bank from the own check); with the lane bank's sign-off figure, as a bound, 2.067 % and 2.129 % | 037 |
| Lane bank size | about 27,000 cells, 24 macros | 17,007 synthesized cells, 24 macros | 037 |
| Whole block | about 125,000 cells, 96 macros | 77,310 synthesized cells over both levels (77,179 with the fix's synthesis), 96 macros | 037 |

The fix meets the targets derived for it in the Implementation Plan,
section 11.3, as the sign-off command's frozen check measured them.

| Fix figure | Target | Measured | Run |
|---|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0; `[frozen]` keeps ports, pins, pin order, outline, clock tree, placement and base layers | 037 |
| nets rerouted | at most 105 | 35 (15 new, 20 with changed pins, no neighbour moved) | 037 |
| spares used | the binding table | 15 in west groups 49 and 56; 7 of the 9 west groups left whole | 037 |
| masks changed | metal and vias only | M2 to M7 and V1 to V6, all within the west strip; every other layer, M1 and the base layers among them, unchanged (`make eco-layers`) | 037 |
| new paths | met | record crossing into `OVF` +196.5 ps at SS; shortest new hold path +18.3 ps at FF | 037 |

## Release 1.6

Release 1.6 was built and checked by run 037 (`runs/037-release-1.6.rst`):
`make signoff-timed` from a clean checkout of commit 16714e4, which builds
release 1.5 at both levels, then the fix on release 1.5's routed top, and
signs off all three; then `signoff run signoff/NAME.toml --release` for
`lane_bank`, `vrf` and `vrf_eco`, and `make handoff`, whose top views are
now the fix's. Every figure above comes from that run. All three sign-offs give SIGNOFF
PASS, also under `--release`, and every project check passes on both tops. `tb/` and the reference
model equal the locked copies, and `signoff/pending` is empty.

Release 1.5 stays the frozen base and rebuilds unchanged: the base top's
final DEF and netlist and the lane bank's final DEF of run 037 equal run
036's byte for byte, and `make handoff-1.5` packs its views. Releases 1.4
and 1.3 are rebuilt from their own commits (147c49d and 1857e5e), each
against the testbench of its own time, so today's lock check fails on
either.

![Fix's top: used spares and rerouted nets in the west strip](runs/vrf_eco_spares.png)

![Top level after routing, spare groups marked](runs/vrf_routed.png)

![Lane bank after routing, spare groups marked](runs/lane_bank_routed.png)

Changes from release 1.5:

- the Interface Specification gives `ERR_STATUS.OVF` and `IRQ_ENABLE.OVF`
  (sections 1, 5.5, 5.6, 5.6.2, 6.2, 6.3 and 7), revised for the sixteen
  findings of a review made before the RTL (Design Review, findings 42 to
  57);
- the patch series in `eco/`: a testbench patch that catches two of the six
  survivors of release 1.5's seed 26 mutant draw, then the RTL, model and
  testbench patch for `OVF`, whose checks cover findings 42 to 54;
- the fix on release 1.5's routed top (Implementation Plan, section 11):
  boundary nets found by function in the routed netlist and the new gates
  bound to named spares (`scripts/eco_bind.py`), pins moved and only the
  changed nets routed (`flow/vrf_eco/metal.tcl`), the base's fill kept,
  supplies, extraction and GDS as in the base; the constraints name the
  two spare flops by the registers they hold;
- the `vrf_eco` sign-off configuration with its `[frozen]` table and goals,
  `make signoff` over three configurations and the project checks on both
  tops, the spare check reading the binding table, a layer compare of the
  two GDS files (`make eco-layers`) and a picture of the used spares;
- the three project checks that read DEF files share one reader
  (`scripts/def_reader.py`);
- CI runs its steps side by side on 15 cores at pinned thread counts, and
  applies the series and runs the patched testbench.

Closed:

- function at both levels and of the fix: testbench (twelve runs of each
  bench), coverage, gate-level runs, mutants and the throughput goals;
- timing of both levels and both tops at SS and FF in both modes, flat
  timing across both levels with both sides of every crossing within its
  share, and the port register spread;
- clocks, electrical rules, routing, DRC, LVS, equivalence (the fix's
  routed netlist against the patched synthesis), structure and crossings;
  the scan shift of every chain; the landing and feed points;
- power and static drop at both levels and of both tops, and the summed
  drop;
- the fix as a metal-only change: no cell added, removed, moved or
  resized, 35 nets rerouted, base layers unchanged by the frozen check and
  by the GDS compare, every project check passing on the fix's top with the
  spare check among them;
- `make check-faults`: each of the thirteen project check cases fails on
  its damaged input and passes on the good one, on the release build;
- the hand-off: the lane bank's views and the top's pin order lists equal
  release 1.5's, and `make handoff-1.5` gives release 1.5's views again
  (run 037, section 2.1);
- CI within 20 minutes: 843 s on a clean checkout of a86cf5e on an
  otherwise idle machine (run 037, section 9).

Open: nothing fails. Noted, not failing:

- four of the six seed 26 survivors of release 1.5 have no better test:
  two fall under the arguments of the Implementation Plan, section 7.4,
  and two rest on arguments that no checker states (run 037, section 6.1);
- Design Review finding 57 (`presetn` falling just before a `pclk` edge)
  needs a timed simulation, which was not run;
- no mutant of the fix's draw fell in `set_ovf` or the `err_ovf` register,
  so their cover rests on the directed checks;
- the port register spread stays at 27.0 ps at SS (limit 30 ps), and the
  lane bank's side of the `perm_wr_` hold crossing keeps 5.7 ps at FF;
- hold buffers: lane bank 777 against release 1.3's 610, top 1,662 against
  1,273 (run 036, section 4); 611 of the top's served the `perm_out_`
  crossings against their 0 ps hold budget in release 1.3 (Design Review,
  finding 16);
- the lane bank's drop keeps little room to its 0.7 % share with the
  model's power.

## Building

The project needs the installed ASAP7 platform, the tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which is the
project's sign-off. `build/` holds every result; make it a link to a folder
outside the checkout (for example under `/var/cache`) before the first run.

| Command | What it does |
|---|---|
| `make test` | every testbench run on the RTL (this is the test command) |
| `make model` | both protocol models, outside CI (installs rumur) |
| `make lane_bank` | the lane bank from synthesis to GDS and its views |
| `make vrf` | the top from synthesis to GDS, with the lane banks merged |
| `make lane_bank-ci` | the lane bank through placement, checks, equivalence and early sign-off |
| `make checks` | flat timing with the budget split, scan shift, target, own IR, summed IR, landing and spare cell checks |
| `make check-ir-standin` | the own static drop check of both levels and their sum, each macro at 1.5 mW |
| `make check-faults` | each project check run on a damaged input from `tests/cases/`, which it must fail |
| `make hold-census` | the hold buffers of a finished build by group and stage, against its sign-off timing (build/census) |
| `make budget-split` | the least room of each side of every lane bank crossing and the budgets that give the top its margin, from flat timing |
| `make spread-compare` | flat timing on the flow's own extraction, and the port register spread against sign-off's |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, pin budgets and pin orders) from a finished build and its sign-off, into build/handoff; the top's are those of the release 1.6 fix |
| `make handoff-1.5` | the same with release 1.5's top, into build/handoff_1.5 |
| `make eco-test` | the patch series of `eco/` applied to a copy of `rtl/`, `tb/` and `model/`, and the patched testbench run |
| `make eco` | the release 1.6 fix on release 1.5's routed top: patched synthesis, changed registers, spare binding (build/eco/binding.csv), pin moves and routing of the changed nets, fill, supplies, extraction, GDS and pictures |
| `make eco-layers` | the layer-by-layer compare of release 1.5's GDS and the fix's, which fails on any base-layer change |
| `make pin-orders`, `make pin-budgets` | the top's pin order lists and the lane bank's per-pin budget table in doc/generated |
| `make signoff` | both levels from a clean checkout to GDS, then the fix's top, sign-off of `lane_bank`, `vrf` and `vrf_eco` (recorded), then the project checks on both tops, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
