# Tineola-VRF

Tineola-VRF is the vector register file of one server CPU core: 256
physical registers of 512 bits, built in ASAP7 for 850 MHz at the SS corner.
Four copies of the hardened lane bank `lane_bank` (one 128-bit lane of every
register, 24 two-port SRAM macros each) sit 2x2 around a spine in the top
level `vrf`, which holds the scheduler ports, the cross-lane dword permute,
the L2 fill bus pipeline and an APB register block on its own clock.

![Top level after routing](runs/vrf_routed.png)

The specification is in `doc/` (the Tineola-VRF Interface Specification,
Implementation Plan, Design Review, Protocol Models and Integration Notes). Run records are in
`runs/`. The tools, their versions and which tool runs each step are listed
in `tools/README.rst`.

## Targets and measured results

The table gives each target of the specification with the measured figure
of run 035, release 1.4, built from a clean checkout of commit 4d8e0a2.
Release 1.4 is release 1.3 with a functional ECO on its routed top, so the
lane bank's figures and most of the top's equal release 1.3's (run 034).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +44.0 ps, ECO top +37.4 ps (release 1.3 top +118.9 ps), flat met (+37.2 ps) | 035 |
| Hold at FF, uncertainty 8 ps | met | lane bank +7.0 ps, ECO top +8.1 ps, flat met (+7.0 ps) | 035 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat | 035 |
| Lane bank port budgets | each side of every crossing within its share | least room of the top's side 6.2 ps, of the lane bank's side 11.7 ps, in all four placements, both corners and modes | 035 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 (patched testbench) | 035 |
| Lane bank utilization | 53 % (outline fixed at RTL freeze) | 51.4 % | 035 |
| Channels between lane banks | at most 12 um | 11.592 um | 035 |
| Port register spread | at most 30 ps | 15.2 ps at SS, 19.3 ps at FF | 035 |
| Static IR drop, lane bank | 0.7 % | sign-off command, macros at the model's 4.7 mW: 0.6414 % VDD, 0.6316 % VSS; own check, macros at 1.5 mW: 0.339 %, 0.318 % | 035 |
| Static IR drop, top | 1.8 %, each lane bank at 60 mW | ECO top 1.416 % VDD, 1.516 % VSS (sign-off command) | 035 |
| Static IR drop, summed | 2.5 %, macros at 1.5 mW | 1.754 % VDD, 1.834 % VSS (top from sign-off, lane bank from the own check); with the lane bank's sign-off figure, as a bound, 2.057 % and 2.147 % | 035 |
| Lane bank size | about 27,000 cells, 24 macros | 17,007 synthesized cells, 23,563 after layout, 24 macros | 035 |
| Whole block | about 125,000 cells, 96 macros | 77,230 synthesized cells over both levels, 96 macros | 035 |

The ECO's own targets (Implementation Plan, section 9.2) are met.

| ECO figure | Target | Measured | Run |
|---|---|---|---|
| registers with a new next state | the 32 bits of `ERR_COUNT` | 32 | 035 |
| cells added | at most 260 | 212 | 035 |
| cells removed | at most 246 | 157 | 035 |
| cells moved | 0 | 0 | 035 |
| cells resized | 0 | 0 | 035 |
| nets rerouted | at most 600 | 505 | 035 |

## Release 1.4

Release 1.4 is release 1.3 with one functional ECO: `ERR_COUNT` (APB offset
0x0C) is cleared by an APB write, and a clear that meets an error record on
one edge applies first (Interface Specification, section 5.6.1). It was
built and checked by run 035: `make signoff-timed` from a clean checkout of
commit 4d8e0a2, which builds release 1.3 unchanged, then the ECO on its
routed top, and signs off `lane_bank`, `vrf` (release 1.3) and `vrf_eco`
(release 1.4); then `signoff run signoff/NAME.toml --release` for all three
and `make handoff`, whose top views are now the ECO top's
(`runs/035-release-1.4.rst`). Every figure above comes from that run.

The frozen design's RTL, testbench and scripts are those of release 1.3, so
`make` rebuilds release 1.3's database unchanged (same checksums), and
release 1.3 is also rebuilt from its own commit, 1857e5e. The change is
a patch series in `eco/` (RTL, reference model and testbench), which
`make eco-src` applies to a copy under `build/eco/src`; `tb/` and the model
equal the locked copies. `make eco` synthesizes the patched RTL with the
release's script, lists the registers whose next state changed by an
equivalence run, copies their fan-in cones into release 1.3's routed top,
sweeps the dead gates, places the new cells beside the APB block with every
other cell locked, routes only the changed nets, and fills, extracts and
merges the GDS as for the release (Implementation Plan, section 9). The
lane bank does not change. `make handoff-1.3` packs release 1.3's top.

All three sign-offs give SIGNOFF PASS, also under `--release`, and
`signoff/pending` is empty. CI passed on a clean checkout of b0ea74b in
1,802 s, beside the release sign-offs (run 035, section 9).

![New cells of the ECO (red) beside the changed registers (blue)](runs/vrf_eco_cells.png)

Changes from release 1.3:

- `ERR_COUNT` becomes R/WC (Interface Specification, sections 5.5, 5.6.1,
  6.3 and 7; integration notes, section 4.5), with nine findings of a
  review of the revised text (Design Review, findings 17 to 25), each
  covered by a check of the patched testbench;
- the ECO top and its sign-off configuration `signoff/vrf_eco.toml`, with
  the top's limits, a `[frozen]` table from release 1.3's final DEF and
  its own targets;
- the two trim stages share their helpers in `flow/common`; `make
  check-faults` runs the own drop analysis's cut deck case (case 12), and
  a case now also needs its check to pass on the good input.

Closed:

- function at both levels and on the patched RTL: testbench, coverage,
  gate-level runs and the mutants of the sign-off command, and the
  throughput goals; the patched testbench tests the clear alone, against a
  record on the same edge and one edge either side, at saturation, during
  and after `rst_n` alone and `presetn`, and reads around a clear;
- timing of both tops and the lane bank at SS and FF in both modes, flat
  timing across both levels with both sides of every crossing within its
  share, and the port register clock spread, on both tops;
- clocks, electrical rules, routing, DRC, LVS, equivalence (the ECO top
  against the patched netlist), structure, crossings and the frozen table;
  the scan shift of every chain; the landing and feed points;
- power and static drop at both levels from the sign-off command, and the
  summed drop, on both tops;
- `make check-faults`: each of the twelve project check cases fails on its
  damaged input and passes on the good one, on this build.

Open: nothing fails. Noted, not failing:

- the ECO top's worst setup path is the error record crossing into the new
  `ERR_COUNT` cones, +37.4 ps at SS against +118.9 ps in release 1.3; the
  new cones carry the clear ahead of the adder (run 035);
- the top's side of the `err_`/`inj_` hold crossings keeps 6.2 ps at SS in
  flat timing, under the 10 ps that the Implementation Plan (section 4.7)
  keeps there, and the check asks 0 ps (run 035);
- 611 of the top's hold buffers serve the `perm_out_` crossings against their
  0 ps hold budget (Design Review, finding 16);
- the lane bank's drop keeps 0.059 and 0.068 points to its 0.7 % share with
  the model's power (run 028);
- the ECO's targets were written after the ECO stage's development runs
  (Implementation Plan, section 9.2).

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
| `make pin-orders`, `make pin-budgets` | the top's pin order lists and the lane bank's per-pin budget table in doc/generated |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of `lane_bank` and `vrf` (recorded), then the project checks, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
