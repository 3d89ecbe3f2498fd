# =============================================================================
# vrf_layout.toml  Top level sign-off settings that follow the implementation
# =============================================================================

[vars]
lane_views = "build/lane_bank/views"
lane_gds   = "build/lane_bank/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "lane_bank"
lef  = "$lane_views/lane_bank.lef"
gds  = "$lane_gds"
lib  = { slow = "$lane_libs/lane_bank_SS.lib", typical = "$lane_libs/lane_bank_TT.lib", fast = "$lane_libs/lane_bank_FF.lib" }
# The lane bank's own sign-off at the same grade
report = "build/signoff/$lane_run/report.json"

# The kit's own model of the register file ORs writes and lacks ports.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The register block ignores address bits [1:0], and no register field lies
# above bit 23 of a write (Tineola-VRF Interface Specification, section 5.6).
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB address bits [1:0] and write data bits [31:24] have no register behind them"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops and stitched into chains 32 to 36 in the layout flow"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset asserts at once and is released through its two-flop synchronizer, u_reset.u_core_sync and u_reset.u_apb_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds both resets steady through shift"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test pins, held at 0 in func and at 1 in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_send.cfg_req"]
to     = ["u_cfg_receive.u_req_sync.*"]
reason = "configuration request, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_receive.cfg_ack"]
to     = ["u_cfg_send.u_ack_sync.*"]
reason = "configuration acknowledge, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_err_send.rec_req"]
to     = ["u_err_receive.u_req_sync.*"]
reason = "error record request, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_err_receive.rec_ack"]
to     = ["u_err_send.u_ack_sync.*"]
reason = "error record acknowledge, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_apb_sync.sync_n"]
to     = ["u_cfg_receive.u_apb_ready_sync.*"]
reason = "APB domain's reset, pclk to clk; the core takes no configuration request before the APB side has been reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_core_sync.sync_n"]
to     = ["u_err_receive.u_core_ready_sync.*"]
reason = "core domain's reset, clk to pclk; the APB side takes no record request before the core has been reset"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_send.cfg_*"]
reason = "configuration held from before the request rises until the acknowledge falls; the core copies it under u_cfg_receive.take, which follows u_cfg_receive.u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_err_send.rec_*"]
reason = "error record held from before the request rises until the acknowledge falls; the APB side applies it under rec_take, which follows u_err_receive.u_req_sync"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The locked budgets hold for func alone and leave the scan ports out. These
# entries give the SDC's own budgets: scan ports at 40% of their clock in
# both modes, and every other group in shift at its func value.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "sched_*"
modes      = ["shift"]
input_ns   = [0.0, 0.530]
output_ns  = [0.0, 0.530]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "opnd_*"
modes      = ["shift"]
output_ns  = [0.0, 0.470]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "wb_*"
modes      = ["shift"]
input_ns   = [0.0, 0.470]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "ld_*"
modes      = ["shift"]
input_ns   = [0.0, 0.590]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "st_*"
modes      = ["shift"]
output_ns  = [0.0, 0.590]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "fill_*"
modes      = ["shift"]
input_ns   = [0.0, 0.590]
output_ns  = [0.0, 0.590]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "apb_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------
# Written by flow/vrf/power.tcl (feed_points.tcl) into build/vrf/reports/power_sources.toml
[power]
sources.VDD = [
    ["M9", 7.032, 14.535],
    ["M9", 7.032, 43.605],
    ["M9", 7.032, 72.675],
    ["M9", 7.032, 101.745],
    ["M9", 7.032, 130.815],
    ["M9", 7.032, 159.885],
    ["M9", 35.158, 14.535],
    ["M9", 35.158, 43.605],
    ["M9", 35.158, 72.675],
    ["M9", 35.158, 101.745],
    ["M9", 35.158, 130.815],
    ["M9", 35.158, 159.885],
    ["M9", 63.284, 14.535],
    ["M9", 63.284, 43.605],
    ["M9", 63.284, 72.675],
    ["M9", 63.284, 101.745],
    ["M9", 63.284, 130.815],
    ["M9", 63.284, 159.885],
    ["M9", 91.410, 14.535],
    ["M9", 91.410, 43.605],
    ["M9", 91.410, 72.675],
    ["M9", 91.410, 101.745],
    ["M9", 91.410, 130.815],
    ["M9", 91.410, 159.885],
    ["M9", 119.536, 14.535],
    ["M9", 119.536, 43.605],
    ["M9", 119.536, 72.675],
    ["M9", 119.536, 101.745],
    ["M9", 119.536, 130.815],
    ["M9", 119.536, 159.885],
    ["M9", 147.662, 14.535],
    ["M9", 147.662, 43.605],
    ["M9", 147.662, 72.675],
    ["M9", 147.662, 101.745],
    ["M9", 147.662, 130.815],
    ["M9", 147.662, 159.885],
    ["M9", 175.788, 14.535],
    ["M9", 175.788, 43.605],
    ["M9", 175.788, 72.675],
    ["M9", 175.788, 101.745],
    ["M9", 175.788, 130.815],
    ["M9", 175.788, 159.885],
    ["M9", 203.914, 14.535],
    ["M9", 203.914, 43.605],
    ["M9", 203.914, 72.675],
    ["M9", 203.914, 101.745],
    ["M9", 203.914, 130.815],
    ["M9", 203.914, 159.885],
    ["M9", 232.040, 14.535],
    ["M9", 232.040, 43.605],
    ["M9", 232.040, 72.675],
    ["M9", 232.040, 101.745],
    ["M9", 232.040, 130.815],
    ["M9", 232.040, 159.885],
    ["M9", 260.166, 14.535],
    ["M9", 260.166, 43.605],
    ["M9", 260.166, 72.675],
    ["M9", 260.166, 101.745],
    ["M9", 260.166, 130.815],
    ["M9", 260.166, 159.885],
    ["M9", 288.292, 14.535],
    ["M9", 288.292, 43.605],
    ["M9", 288.292, 72.675],
    ["M9", 288.292, 101.745],
    ["M9", 288.292, 130.815],
    ["M9", 288.292, 159.885],
    ["M9", 316.418, 14.535],
    ["M9", 316.418, 43.605],
    ["M9", 316.418, 72.675],
    ["M9", 316.418, 101.745],
    ["M9", 316.418, 130.815],
    ["M9", 316.418, 159.885],
]
sources.VSS = [
    ["M9", 3.000, 14.535],
    ["M9", 3.000, 43.605],
    ["M9", 3.000, 72.675],
    ["M9", 3.000, 101.745],
    ["M9", 3.000, 130.815],
    ["M9", 3.000, 159.885],
    ["M9", 21.095, 14.535],
    ["M9", 21.095, 43.605],
    ["M9", 21.095, 72.675],
    ["M9", 21.095, 101.745],
    ["M9", 21.095, 130.815],
    ["M9", 21.095, 159.885],
    ["M9", 49.221, 14.535],
    ["M9", 49.221, 43.605],
    ["M9", 49.221, 72.675],
    ["M9", 49.221, 101.745],
    ["M9", 49.221, 130.815],
    ["M9", 49.221, 159.885],
    ["M9", 77.347, 14.535],
    ["M9", 77.347, 43.605],
    ["M9", 77.347, 72.675],
    ["M9", 77.347, 101.745],
    ["M9", 77.347, 130.815],
    ["M9", 77.347, 159.885],
    ["M9", 105.473, 14.535],
    ["M9", 105.473, 43.605],
    ["M9", 105.473, 72.675],
    ["M9", 105.473, 101.745],
    ["M9", 105.473, 130.815],
    ["M9", 105.473, 159.885],
    ["M9", 133.599, 14.535],
    ["M9", 133.599, 43.605],
    ["M9", 133.599, 72.675],
    ["M9", 133.599, 101.745],
    ["M9", 133.599, 130.815],
    ["M9", 133.599, 159.885],
    ["M9", 161.725, 14.535],
    ["M9", 161.725, 43.605],
    ["M9", 161.725, 72.675],
    ["M9", 161.725, 101.745],
    ["M9", 161.725, 130.815],
    ["M9", 161.725, 159.885],
    ["M9", 180.896, 14.535],
    ["M9", 180.896, 43.605],
    ["M9", 180.896, 72.675],
    ["M9", 180.896, 101.745],
    ["M9", 180.896, 130.815],
    ["M9", 180.896, 159.885],
    ["M9", 189.851, 14.535],
    ["M9", 189.851, 43.605],
    ["M9", 189.851, 72.675],
    ["M9", 189.851, 101.745],
    ["M9", 189.851, 130.815],
    ["M9", 189.851, 159.885],
    ["M9", 217.977, 14.535],
    ["M9", 217.977, 43.605],
    ["M9", 217.977, 72.675],
    ["M9", 217.977, 101.745],
    ["M9", 217.977, 130.815],
    ["M9", 217.977, 159.885],
    ["M9", 246.103, 14.535],
    ["M9", 246.103, 43.605],
    ["M9", 246.103, 72.675],
    ["M9", 246.103, 101.745],
    ["M9", 246.103, 130.815],
    ["M9", 246.103, 159.885],
    ["M9", 274.229, 14.535],
    ["M9", 274.229, 43.605],
    ["M9", 274.229, 72.675],
    ["M9", 274.229, 101.745],
    ["M9", 274.229, 130.815],
    ["M9", 274.229, 159.885],
    ["M9", 302.355, 14.535],
    ["M9", 302.355, 43.605],
    ["M9", 302.355, 72.675],
    ["M9", 302.355, 101.745],
    ["M9", 302.355, 130.815],
    ["M9", 302.355, 159.885],
    ["M9", 330.481, 14.535],
    ["M9", 330.481, 43.605],
    ["M9", 330.481, 72.675],
    ["M9", 330.481, 101.745],
    ["M9", 330.481, 130.815],
    ["M9", 330.481, 159.885],
]
