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
of run 026, release 1.1, built from a clean checkout of commit e332c89.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +23.4 ps, top +101.2 ps, flat met | 026 |
| Hold at FF, uncertainty 8 ps | met | lane bank +7.4 ps, top +6.3 ps, flat met (+7.4 ps) | 026 |
| Modes | func and scan shift at 100 MHz | both timed at both levels and flat | 026 |
| Lane bank port budgets | each side of every crossing within its share | least room of the top's side 11.2 ps, of the lane bank's side 7.3 ps, in all four placements, both corners and modes | 026 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 026 |
| Lane bank utilization | 53 % | 53.6 % | 026 |
| Channels between lane banks | at most 12 um | 11.592 um | 026 |
| Port register clock spread | at most 30 ps | 19.3 ps at SS, 22.8 ps at FF | 026 |
| Static IR drop, lane bank | 0.7 %, macros at 1.5 mW | own check 0.603 % VDD, 0.652 % VSS; sign-off command 1.2254 % and 1.3151 % with the macro model's 4.7 mW (open, tool) | 026 |
| Static IR drop, top | 1.8 %, each lane bank at 60 mW | 1.422 % VDD, 1.507 % VSS (sign-off command) | 026 |
| Static IR drop, summed | 2.5 % | 2.025 % VDD, 2.159 % VSS (top from sign-off, lane bank from the own check) | 026 |
| Lane bank size | about 27,000 cells, 24 macros | 17,007 synthesized cells, 26,877 after layout, 24 macros | 026 |
| Whole block | about 125,000 cells, 96 macros | 77,245 synthesized cells over both levels, 96 macros | 026 |

## Release 1.1

Release 1.1 is the design of commit e332c89, built and checked by run 026:
`make signoff-timed` from a clean checkout (28.1 minutes at 8 threads),
then `signoff run signoff/NAME.toml --release` at both levels and `make
handoff` (`runs/026-release-1.1.rst`). Every figure above comes from that
run. RTL freeze stands at commit 973697c (Implementation Plan, section 8),
and the lane bank outline is fixed at 152.616 x 76.968 um.

Neither level is signed off. The sign-off command gives SIGNOFF OPEN at the
lane bank and at the top, and every open item stands in `signoff/pending`.

Changes from release 1.0:

- the locked limits give the lane bank no macro power figure, so its power
  and drop count the macro model's own power, and count each lane bank at
  60 mW at the top. Both levels' power and IR checks now run;
- the summed drop adds the top's drop from its sign-off report to the lane
  bank's own drop with each macro at 1.5 mW (`make check-ir`);
- the lane bank budgets of `wb_`, `ld_` and `scan_` setup and of `wb_`,
  `ld_`, `scan_in`, `cfg_`, `rst_n`, `perm_wr_` and `opnd_` hold moved to
  the top's measured side, with 20 ps of setup and 10 ps of hold room kept
  for the top (Implementation Plan, section 4.7), and the lane bank was
  closed again on them;
- the top repairs its own side of the lane bank outputs that its registers
  capture (`perm_out_`, `nfull`, `err_`, `inj_`) against their hold budget;
- `make check-flat` fails when either side of a crossing misses its share;
- the top's clock balance takes out region steps that do not narrow the
  regions' spread, and its ECO stage can move the west strip alone and
  looks two moves ahead;
- the checks' bad inputs live in `tests/cases/`, and the routed lane bank
  picture shows its routing, cells and pin edges.

Closed:

- function at both levels: testbench, coverage, gate-level runs and the
  mutants of the sign-off command, and the throughput goals. One surviving
  mutant is killed by a reset run from a random start; the six others are
  shown unreachable or unobservable with checkers (Implementation Plan,
  section 7.4);
- timing of both levels at SS and FF in both modes, flat timing across both
  levels with both sides of every crossing within its share, and the port
  register clock spread;
- clocks, electrical rules, routing, DRC, LVS, equivalence, structure and
  crossings at both levels; the scan shift of every chain; the lane bank
  landing points and the top's feed points against the flow's;
- power at both levels and the top's static drop from the sign-off command,
  and the summed drop.

Open:

- `lane_bank:ir` (tool): the sign-off command counts each macro at the
  model's own 4.73 to 4.77 mW and can only add to it, so the lane bank
  drops 1.2254 % and 1.3151 % against 0.7 %. The project's own check (`make
  check-ir-standin`) counts each macro at the specification's 1.5 mW, stands
  in, and reads 0.603 % VDD, 0.652 % VSS;
- `vrf:levels:lane_bank`, which follows the lane bank's verdict.
- noted, not failing: the port register spread depends on the ECO stage's
  estimate of the lane banks' clock arrival, which sat 3.5 to 5 ps early,
  and sign-off's extraction moves the spread by up to 5.8 ps more; the
  margins are 10.7 ps at SS and 7.2 ps at FF (run 026, section 5). The
  lane bank's own drop keeps 0.048 % to its 0.7 % share on VSS. The top's
  side of the port-fed groups (`wb_`, `ld_`, `scan_`) read about 180 ps
  more setup room than in release 1.0 on the same budget, a change that was
  not traced (run 026, section 4).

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
| `make checks` | flat timing with the budget split, scan shift, target, own IR, summed IR and landing checks |
| `make check-ir-standin` | the own static drop check of both levels and their sum, each macro at 1.5 mW |
| `make check-faults` | each project check run on a damaged input from `tests/cases/`, which it must fail |
| `make budget-split` | the least room of each side of every lane bank crossing and the budgets that give the top its margin, from flat timing |
| `make spread-compare` | flat timing on the flow's own extraction, and the port register spread against sign-off's |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, pin budgets and pin orders) from a finished build and its sign-off, into build/handoff |
| `make pin-orders`, `make pin-budgets` | the top's pin order lists and the lane bank's per-pin budget table in doc/generated |
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level (recorded), then the checks, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
