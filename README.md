# Tineola-VRF

Tineola-VRF is the vector register file of one server CPU core: 256
physical registers of 512 bits, built in ASAP7 for 850 MHz at the SS corner.
Four copies of the hardened lane bank `lane_bank` (one 128-bit lane of every
register, 24 two-port SRAM macros each) sit 2x2 around a spine in the top
level `vrf`, which holds the scheduler ports, the cross-lane dword permute,
the L2 fill bus pipeline and an APB register block on its own clock.

![Top level after routing](runs/vrf_routed.png)

The specification is in `doc/` (the Tineola-VRF Interface Specification,
Implementation Plan, Design Review and Protocol Models). Run records are in
`runs/`. The tools, their versions and which tool runs each step are listed
in `tools/README.rst`.

## Status

The figures below come from run 018: `make signoff-timed` from a clean
checkout of commit 24c33a2 (both levels rebuilt, sign-off at each level,
then the project checks, 24.9 minutes at 8 threads).

RTL freeze is declared at commit 973697c (Implementation Plan, section 8).
The lane bank outline is fixed at 152.616 x 76.968 um (core 2,806 sites by
281 rows); later RTL changes need a reason from a report, a review finding
or a failing test. CI runs coverage from freeze on.

Closed:

- function at both levels: testbench, coverage, gate-level runs from
  random starts and mutants of the sign-off command, and the throughput
  goals (8 reads, 4 writes and one permute per cycle);
- the lane bank's timing at SS and FF in both modes, clocks, electrical
  rules, routing, DRC, LVS, structure, equivalence and crossings;
- the top's setup at SS (+119.3 ps), slew and capacitance, DRC, LVS,
  routing, equivalence and crossings; flat timing across both levels at SS
  and FF in both modes, the scan shift of every chain, and the lane bank
  landing points checked against the top's vias point by point.

Open (each stands in `signoff/pending` with its figure):

- static IR drop: lane bank 1.61 % VDD, 1.73 % VSS against 0.7 %; top
  2.41 % VDD, 2.61 % VSS against 1.8 %; summed 4.02 % and 4.34 % against
  2.5 %. The locked limits add 1.5 mW to each macro's Liberty power (6.2 mW
  a macro), while the specification assumes 1.5 mW a macro;
- hold at FF at the top: -0.05 ps at three scheduler inputs into the west
  strip, and the clock spread at port registers across levels, 33.5 ps at
  SS against 30 ps. Both come from the west strip's clock arriving about
  20 ps after the top's other registers;
- the lane bank level at the top, which follows the lane bank's IR row.

The design is not signed off: the lane bank is OPEN and the top FAILs on
static drop. An `--only ir` run of the top during this pass read 1.2 % and
1.6 %, but counted no lane bank power; those figures do not stand.

## Targets and measured results

The table gives each target of the specification with the measured figure
of run 018 (commit 24c33a2).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup uncertainty 35 ps | 850 MHz (1.176 ns) | setup slack: lane bank +46.9 ps, top +119.3 ps, flat met | 018 |
| Hold at FF, uncertainty 8 ps | met | lane bank +6.9 ps, top -0.05 ps (3 inputs, open), flat met | 018 |
| Modes | func and scan shift at 100 MHz | both timed at both levels | 018 |
| Throughput | 8 reads, 4 writes, 1 permute a cycle | 8, 4, 1 | 018 |
| Lane bank utilization | 53 % | 53.5 % | 018 |
| Channels between lane banks | at most 12 um | 11.592 um | 018 |
| Port register clock spread | at most 30 ps | 33.5 ps at SS, 12.5 ps at FF (open) | 018 |
| Static IR drop | 0.7 % lane bank, 1.8 % top, 2.5 % summed | 1.61/1.73 %, 2.41/2.61 %, 4.02/4.34 % (open) | 018 |
| Lane bank size | about 27,000 cells, 24 macros | 16,863 synthesized cells, 24 macros | 018 |
| Whole block | about 125,000 cells, 96 macros | 76,660 synthesized cells over both levels, 96 macros | 018 |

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
| `make checks` | flat timing, scan shift, target and summed IR checks |
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level (recorded), then the checks, with every verdict |
| `make signoff-timed` | the same, with the time of each stage |
| `bash .ci/run` | what CI runs on every landing |

A stage is redone only when the content of its inputs changes.
