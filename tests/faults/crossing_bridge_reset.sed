# Puts back the clk_adc reset on the bridge's held read data (check-crossing must fail).
s/^  always_ff @(posedge clk) begin$/  always_ff @(posedge clk or negedge rst_n) begin/
s/^    if (host_req & host_ack) begin$/    if (!rst_n) begin cross_rdata <= '0; end else if (host_req \& host_ack) begin/
