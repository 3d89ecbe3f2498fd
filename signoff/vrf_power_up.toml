# =============================================================================
# vrf_power_up.toml  Power-up runs of the top level's testbench
# =============================================================================

# Power-up with either clock held (Interface Specification, section 6.2),
# from three random starts and from all ones for each case. Each run is one
# power-up, so the cases take runs of their own beside the twelve of the
# design's bench.
[[extra_bench]]
top      = "vrf_tb"
files    = ["model/vrf_ref_model.sv", "tb/vrf_tb.sv"]
plusargs = [
    "+test=power_up +case=1 +seed=3 +pclk_start_ns=7.901 +verilator+rand+reset+2 +verilator+seed+3",
    "+test=power_up +case=1 +seed=5 +pclk_start_ns=11.815 +verilator+rand+reset+2 +verilator+seed+5",
    "+test=power_up +case=1 +seed=11 +pclk_start_ns=15.999 +verilator+rand+reset+2 +verilator+seed+11",
    "+test=power_up +case=2 +seed=17 +pclk_start_ns=60.001 +verilator+rand+reset+2 +verilator+seed+17",
    "+test=power_up +case=2 +seed=2 +pclk_start_ns=140.001 +verilator+rand+reset+2 +verilator+seed+2",
    "+test=power_up +case=2 +seed=7 +pclk_start_ns=219.999 +verilator+rand+reset+2 +verilator+seed+7",
    "+test=power_up +case=3 +seed=4 +clk_start_ns=150.000 +verilator+rand+reset+2 +verilator+seed+4",
    "+test=power_up +case=3 +seed=9 +clk_start_ns=186.000 +verilator+rand+reset+2 +verilator+seed+9",
    "+test=power_up +case=3 +seed=13 +clk_start_ns=220.000 +verilator+rand+reset+2 +verilator+seed+13",
    "+test=power_up +case=1 +seed=1 +pclk_start_ns=9.001 +verilator+rand+reset+1",
    "+test=power_up +case=2 +seed=1 +pclk_start_ns=100.001 +verilator+rand+reset+1",
    "+test=power_up +case=3 +seed=1 +clk_start_ns=200.000 +verilator+rand+reset+1",
]
