# ============================================================================
# lane_bank_layout.toml  Lane bank sign-off settings of the implementation
# ============================================================================

[files]
synth = "build/lane_bank/synth/lane_bank.v"
def   = "build/lane_bank/6_final.def"
gds   = "build/lane_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lane_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of the register file has the wrong ports, so the project's
# own two-port model stands in.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_arb_prio[18]", "cfg_arb_prio[19]", "cfg_arb_prio[20]"]
reason = "these bits are the rank of the shuffle requestor (index 6), which always wins its sub-bank, so the arbiter never reads them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The budgets of the constraints, in ns from the mean register clock arrival.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name     = "wb_*"
input_ns = [0.0, 0.643]

[[timing.port]]
name     = "ld_*"
input_ns = [0.0, 0.763]

[[timing.port]]
name      = "opnd_*"
output_ns = [0.0, 0.643]

[[timing.port]]
name      = "st_*"
output_ns = [0.0, 0.763]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.643]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 5.055]

[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.643]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 5.055]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.643]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.055]

[[timing.port]]
name     = "sched_*"
input_ns = [0.0, 0.798]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 0.446]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.667]

[[timing.port]]
name      = "nfull*"
output_ns = [0.0, 0.925]

[[timing.port]]
name      = "err_*"
output_ns = [0.0, 0.932]

[[timing.port]]
name      = "inj_*"
output_ns = [0.0, 0.932]

[[timing.port]]
name      = "perm_out_*"
output_ns = [0.0, 0.616]

[[timing.port]]
name     = "perm_wr_*"
input_ns = [0.0, 0.865]

# ----------------------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------------------
# The top's via stacks land on the M6 straps, VDD on the VDD strap of every
# even strap pair and VSS on the VSS strap of every odd pair, counted from
# the south edge as drawn, at points 10.8 um apart along each strap and
# symmetric about the middle of the block (x = 76.308 um on the outline of
# 152.616 um). The pattern is defined in the block's own coordinates, so the
# top maps it through the orientation of each instance. Feeding every strap
# over its whole length would hide the drop along the straps between the
# stacks.
[power]
sources.VDD = [
    ["M6", 0.708, 1.437], ["M6", 11.508, 1.437], ["M6", 22.308, 1.437], ["M6", 33.108, 1.437], ["M6", 43.908, 1.437], ["M6", 54.708, 1.437], ["M6", 65.508, 1.437], ["M6", 76.308, 1.437], ["M6", 87.108, 1.437], ["M6", 97.908, 1.437], ["M6", 108.708, 1.437], ["M6", 119.508, 1.437], ["M6", 130.308, 1.437], ["M6", 141.108, 1.437], ["M6", 151.908, 1.437],
    ["M6", 0.708, 12.237], ["M6", 11.508, 12.237], ["M6", 22.308, 12.237], ["M6", 33.108, 12.237], ["M6", 43.908, 12.237], ["M6", 54.708, 12.237], ["M6", 65.508, 12.237], ["M6", 76.308, 12.237], ["M6", 87.108, 12.237], ["M6", 97.908, 12.237], ["M6", 108.708, 12.237], ["M6", 119.508, 12.237], ["M6", 130.308, 12.237], ["M6", 141.108, 12.237], ["M6", 151.908, 12.237],
    ["M6", 0.708, 23.037], ["M6", 11.508, 23.037], ["M6", 22.308, 23.037], ["M6", 33.108, 23.037], ["M6", 43.908, 23.037], ["M6", 54.708, 23.037], ["M6", 65.508, 23.037], ["M6", 76.308, 23.037], ["M6", 87.108, 23.037], ["M6", 97.908, 23.037], ["M6", 108.708, 23.037], ["M6", 119.508, 23.037], ["M6", 130.308, 23.037], ["M6", 141.108, 23.037], ["M6", 151.908, 23.037],
    ["M6", 0.708, 33.837], ["M6", 11.508, 33.837], ["M6", 22.308, 33.837], ["M6", 33.108, 33.837], ["M6", 43.908, 33.837], ["M6", 54.708, 33.837], ["M6", 65.508, 33.837], ["M6", 76.308, 33.837], ["M6", 87.108, 33.837], ["M6", 97.908, 33.837], ["M6", 108.708, 33.837], ["M6", 119.508, 33.837], ["M6", 130.308, 33.837], ["M6", 141.108, 33.837], ["M6", 151.908, 33.837],
    ["M6", 0.708, 44.637], ["M6", 11.508, 44.637], ["M6", 22.308, 44.637], ["M6", 33.108, 44.637], ["M6", 43.908, 44.637], ["M6", 54.708, 44.637], ["M6", 65.508, 44.637], ["M6", 76.308, 44.637], ["M6", 87.108, 44.637], ["M6", 97.908, 44.637], ["M6", 108.708, 44.637], ["M6", 119.508, 44.637], ["M6", 130.308, 44.637], ["M6", 141.108, 44.637], ["M6", 151.908, 44.637],
    ["M6", 0.708, 55.437], ["M6", 11.508, 55.437], ["M6", 22.308, 55.437], ["M6", 33.108, 55.437], ["M6", 43.908, 55.437], ["M6", 54.708, 55.437], ["M6", 65.508, 55.437], ["M6", 76.308, 55.437], ["M6", 87.108, 55.437], ["M6", 97.908, 55.437], ["M6", 108.708, 55.437], ["M6", 119.508, 55.437], ["M6", 130.308, 55.437], ["M6", 141.108, 55.437], ["M6", 151.908, 55.437],
    ["M6", 0.708, 66.237], ["M6", 11.508, 66.237], ["M6", 22.308, 66.237], ["M6", 33.108, 66.237], ["M6", 43.908, 66.237], ["M6", 54.708, 66.237], ["M6", 65.508, 66.237], ["M6", 76.308, 66.237], ["M6", 87.108, 66.237], ["M6", 97.908, 66.237], ["M6", 108.708, 66.237], ["M6", 119.508, 66.237], ["M6", 130.308, 66.237], ["M6", 141.108, 66.237], ["M6", 151.908, 66.237],
]
sources.VSS = [
    ["M6", 0.708, 6.453], ["M6", 11.508, 6.453], ["M6", 22.308, 6.453], ["M6", 33.108, 6.453], ["M6", 43.908, 6.453], ["M6", 54.708, 6.453], ["M6", 65.508, 6.453], ["M6", 76.308, 6.453], ["M6", 87.108, 6.453], ["M6", 97.908, 6.453], ["M6", 108.708, 6.453], ["M6", 119.508, 6.453], ["M6", 130.308, 6.453], ["M6", 141.108, 6.453], ["M6", 151.908, 6.453],
    ["M6", 0.708, 17.253], ["M6", 11.508, 17.253], ["M6", 22.308, 17.253], ["M6", 33.108, 17.253], ["M6", 43.908, 17.253], ["M6", 54.708, 17.253], ["M6", 65.508, 17.253], ["M6", 76.308, 17.253], ["M6", 87.108, 17.253], ["M6", 97.908, 17.253], ["M6", 108.708, 17.253], ["M6", 119.508, 17.253], ["M6", 130.308, 17.253], ["M6", 141.108, 17.253], ["M6", 151.908, 17.253],
    ["M6", 0.708, 28.053], ["M6", 11.508, 28.053], ["M6", 22.308, 28.053], ["M6", 33.108, 28.053], ["M6", 43.908, 28.053], ["M6", 54.708, 28.053], ["M6", 65.508, 28.053], ["M6", 76.308, 28.053], ["M6", 87.108, 28.053], ["M6", 97.908, 28.053], ["M6", 108.708, 28.053], ["M6", 119.508, 28.053], ["M6", 130.308, 28.053], ["M6", 141.108, 28.053], ["M6", 151.908, 28.053],
    ["M6", 0.708, 38.853], ["M6", 11.508, 38.853], ["M6", 22.308, 38.853], ["M6", 33.108, 38.853], ["M6", 43.908, 38.853], ["M6", 54.708, 38.853], ["M6", 65.508, 38.853], ["M6", 76.308, 38.853], ["M6", 87.108, 38.853], ["M6", 97.908, 38.853], ["M6", 108.708, 38.853], ["M6", 119.508, 38.853], ["M6", 130.308, 38.853], ["M6", 141.108, 38.853], ["M6", 151.908, 38.853],
    ["M6", 0.708, 49.653], ["M6", 11.508, 49.653], ["M6", 22.308, 49.653], ["M6", 33.108, 49.653], ["M6", 43.908, 49.653], ["M6", 54.708, 49.653], ["M6", 65.508, 49.653], ["M6", 76.308, 49.653], ["M6", 87.108, 49.653], ["M6", 97.908, 49.653], ["M6", 108.708, 49.653], ["M6", 119.508, 49.653], ["M6", 130.308, 49.653], ["M6", 141.108, 49.653], ["M6", 151.908, 49.653],
    ["M6", 0.708, 60.453], ["M6", 11.508, 60.453], ["M6", 22.308, 60.453], ["M6", 33.108, 60.453], ["M6", 43.908, 60.453], ["M6", 54.708, 60.453], ["M6", 65.508, 60.453], ["M6", 76.308, 60.453], ["M6", 87.108, 60.453], ["M6", 97.908, 60.453], ["M6", 108.708, 60.453], ["M6", 119.508, 60.453], ["M6", 130.308, 60.453], ["M6", 141.108, 60.453], ["M6", 151.908, 60.453],
    ["M6", 0.708, 71.253], ["M6", 11.508, 71.253], ["M6", 22.308, 71.253], ["M6", 33.108, 71.253], ["M6", 43.908, 71.253], ["M6", 54.708, 71.253], ["M6", 65.508, 71.253], ["M6", 76.308, 71.253], ["M6", 87.108, 71.253], ["M6", 97.908, 71.253], ["M6", 108.708, 71.253], ["M6", 119.508, 71.253], ["M6", 130.308, 71.253], ["M6", 141.108, 71.253], ["M6", 151.908, 71.253],
]
