# Fault for scripts/crossing/check.sh: the port's copy of the bridge's ready is cleared asynchronously by
# the bridge's ready itself, so a register of clk_cfg beyond the synchronizer's first stage sees the clk_adc
# reset at a time unrelated to clk_cfg. The netlist run with +stepped must fail on it.
/u_ready_sync (/,/);/s/\.rst_n(rst_n)/.rst_n(rst_n \& adc_ready)/
