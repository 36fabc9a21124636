// Oversize flag of the ingress, bound into txf_ingress

module ingress_oversize_check (
  input logic       clk,
  input logic       rst,
  input logic [7:0] beat_count,
  input logic       oversize,
  input logic       first_beat,
  input logic       beat_over
);

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= started | rst;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Keep the flag inside the saturated count
  always_comb begin
    if (started) begin
      count_saturates: assert (beat_count <= 8'd128);
      flag_at_saturation: assert (!oversize || (beat_count == 8'd128));
      over_from_count: assert (beat_over == beat_count[7]);
      first_beat_clear: assert (!(first_beat && oversize));
    end
  end

endmodule

bind txf_ingress ingress_oversize_check u_oversize_check (.*);
