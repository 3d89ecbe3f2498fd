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

The table gives each target of the specification with the measured figure
of run 036, release 1.5, built from a clean checkout of commit c597a9c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +43.8 ps, top +158.0 ps, flat met (+123.7 ps) | 036 |
| Hold at SS and FF, uncertainty 8 ps | met | at FF: lane bank +7.5 ps, top +9.8 ps, flat +7.5 ps; at SS: +18.6, +26.0 and +22.7 ps | 036 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat | 036 |
| Lane bank port budgets | each side of every crossing within its share | least room of the top's side 11.8 ps, of the lane bank's side 5.7 ps, in all four placements, both corners and modes | 036 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 036 |
| Lane bank utilization | 53 % (outline fixed at RTL freeze) | 51.9 %, spares included | 036 |
| Channels between lane banks | at most 12 um | 11.592 um | 036 |
| Port register spread | at most 30 ps | 27.0 ps at SS, 18.0 ps at FF | 036 |
| Static IR drop, lane bank | 0.7 % | sign-off command, macros at the model's 4.7 mW: 0.6414 % VDD, 0.6316 % VSS; own check, macros at 1.5 mW: 0.294 %, 0.340 % | 036 |
| Static IR drop, top | 1.8 %, each lane bank at 60 mW | 1.426 % VDD, 1.497 % VSS (sign-off command) | 036 |
| Static IR drop, summed | 2.5 %, macros at 1.5 mW | 1.720 % VDD, 1.837 % VSS (top from sign-off, lane bank from the own check); with the lane bank's sign-off figure, as a bound, 2.067 % and 2.129 % | 036 |
| Lane bank size | about 27,000 cells, 24 macros | 17,007 synthesized cells, 23,210 after layout, 24 macros | 036 |
| Whole block | about 125,000 cells, 96 macros | 77,310 synthesized cells over both levels, 96 macros | 036 |

The spare cells meet the plan (Implementation Plan, section 10), as the
spare check of `make checks` measured them on the final layouts.

| Spare figure | Plan | Measured | Run |
|---|---|---|---|
| lane bank groups | 22 full | 22 full, 528 cells, 52.0 um2 | 036 |
| top groups | 21 full, 37 logic | 21 full, 37 logic, 1,318 cells, 110.0 um2 | 036 |
| reach from any standard-cell site to a group | at most 20 um (x plus y) | lane bank 19.30 um, top 18.50 um | 036 |
| reach from a top unit region site to a full group | at most 20 um | 18.33 um | 036 |
| inputs on one tie cell | at most 12 | 11 | 036 |
| spare flops and their clocks | ahead of any clock gate | lane bank 44 on `clk`; top 33 on `clk`, 9 on `pclk` | 036 |

## Release 1.5

Release 1.5 is a new base for a chip: release 1.4's function (the `ERR_COUNT`
clear, Interface Specification, section 5.6.1) in its RTL, re-implemented at
both levels from the RTL, with spare cells in the lane bank and in the top
for a later fix in metal alone. It was built and checked by run 036:
`make signoff-timed` from a clean checkout of commit c597a9c, then `signoff
run signoff/NAME.toml --release` for `lane_bank` and `vrf`, and `make
handoff` (`runs/036-release-1.5.rst`). Every figure above comes from that
run. Both sign-offs give SIGNOFF PASS, also under `--release`, and
`signoff/pending` is empty. `tb/` and the reference model equal the locked
copies. CI passed on a clean checkout of 98f3b0b in 1,640 s on an otherwise
idle machine (run 036, section 9).

![Top level after routing, spare groups marked](runs/vrf_routed.png)

![Lane bank after routing, spare groups marked](runs/lane_bank_routed.png)

Earlier releases are rebuilt from their own commits: release 1.4 from
147c49d and release 1.3 from 1857e5e. A rebuild of either is compared
against the testbench and model of its own time, which its commit holds
(for release 1.4, `make eco-test` on its patch series). The sign-off lock
now holds the testbench and model of release 1.5, which neither commit
holds in `tb/`, so the lock check of such a rebuild fails and its other
checks stand.

Changes from release 1.4:

- the `ERR_COUNT` clear is in `rtl/`, `tb/` and the reference model; the
  ECO machinery (`scripts/eco.mk`, `flow/vrf_eco/`, the cone and frozen
  table scripts) stays for a later ECO, with an empty patch series, and the
  `vrf_eco` configuration, its targets and bench descriptions are gone;
- spare groups at both levels (Implementation Plan, section 10), reviewed
  before the flow changed (Design Review, findings 26 to 41), placed by
  `flow/common/spares.tcl` after global placement, and measured by the
  spare check in `make checks` and a new `make check-faults` case;
- the top holds the lane bank outputs 10 ps (SS) and 7 ps (FF) earlier in
  its ECO and trim stages, so that its side of the `err_`/`inj_` hold
  crossings keeps the plan's 10 ps (release 1.4: 6.2 ps at SS);
- the own drop analysis and the spare check print their lines apart from
  the stage names, which `scripts/stage_times.py` counted as stages.

The top's worst setup path is still the error record's crossing into
`ERR_COUNT`, now +158.0 ps at SS with the clear synthesized in the base
(release 1.4's ECO top: +37.4 ps; release 1.3: +118.9 ps).

Closed:

- function at both levels: testbench, coverage, gate-level runs, the
  mutants of the sign-off command and the throughput goals;
- timing of both levels at SS and FF in both modes, flat timing across both
  levels with both sides of every crossing within its share, and the port
  register clock spread;
- clocks, electrical rules, routing, DRC, LVS, equivalence, structure and
  crossings with the spares in; the scan shift of every chain; the landing
  and feed points;
- power and static drop at both levels from the sign-off command, and the
  summed drop;
- the spare cells at the plan's count, mix, ties, clocks and reach at both
  levels; the lane bank's outline, pins, pin order and budgets, and the
  top's pins, equal to release 1.4's (run 036, section 2.2);
- `make check-faults`: each of the thirteen project check cases, the spare
  check's among them, fails on its damaged input and passes on the good one,
  on the release build.

Open: nothing fails. Noted, not failing:

- no mutant of the release draw, nor of three further draws (seeds 24, 25
  and 26), fell in the `ERR_COUNT` logic, so its cover rests on the directed
  checks of the testbench; the seed 26 draw caught 25 of 30, under the bar
  of 26, with six survivors outside that logic that have no better test
  yet (run 036, section 6);
- the port register spread rose to 27.0 ps at SS (limit 30 ps, release
  1.4: 15.2 ps), and the lane bank's side of the `perm_wr_` hold crossing
  keeps 5.7 ps at FF (release 1.4: 16.3 ps; the check asks 0 ps);
- hold buffers: lane bank 777 against release 1.3's 610, top
  1,662 against 1,273 (run 036, section 4);
- 611 of the top's hold buffers served the `perm_out_` crossings against
  their 0 ps hold budget in release 1.3 (Design Review, finding 16);
- the lane bank's drop keeps little room to its 0.7 % share with the
  model's power;
- the spares have not yet served a fix: the metal-only method (Implementation
  Plan, section 10.7) is first run by release 1.6.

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
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, pin budgets and pin orders) from a finished build and its sign-off, into build/handoff |
| `make eco-src`, `make eco` | a functional ECO on the routed top from the patch series in `eco/`, outside the default build (the series is empty in a base release) |
| `make pin-orders`, `make pin-budgets` | the top's pin order lists and the lane bank's per-pin budget table in doc/generated |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of `lane_bank` and `vrf` (recorded), then the project checks, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
