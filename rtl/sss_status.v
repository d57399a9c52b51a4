// Status output registers.

module sss_status (
  input  wire clk,
  input  wire rst_n,
  input  wire ingest_busy,
  input  wire map_active,
  input  wire selector_busy,
  input  wire site_valid,
  input  wire fault_seen,
  output reg  status_busy,
  output reg  status_error
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_busy <= ingest_busy | map_active | selector_busy | site_valid;
      status_error <= status_error | fault_seen;
    end
  end

endmodule
