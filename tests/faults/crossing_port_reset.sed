# Puts back the clk_cfg reset on the port's held write, address and data (check-crossing must fail).
s/^  always_ff @(posedge clk) begin$/  always_ff @(posedge clk or negedge rst_n) begin/
s/^    if (take) begin$/    if (!rst_n) begin cross_write <= 1'b0; cross_addr <= '0; cross_wdata <= '0; end else if (take) begin/
