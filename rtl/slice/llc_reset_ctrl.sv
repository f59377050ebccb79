// Reset synchronizers, stretcher and the clk reset tree of the slice.
module llc_reset_ctrl
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,
  output logic             port_enable,    // closes the request and response ports at once
  output logic             clk_sync_n,     // falls with rst_n at once
  output logic             top_reset_n,
  output logic [BANKS-1:0] bank_reset_n,
  output logic             clk_active,     // clk domain out of reset, read by the pclk side
  output logic             apb_reset_n
);

  localparam int STRETCH_BITS = 4;

  logic                    port_sync_n;
  logic [STRETCH_BITS-1:0] stretch_count;
  logic                    stretch_done;
  logic                    stretched_n;
  logic                    port_stretched_n;
  logic                    top_stage_n;

  // SYNCHRONIZERS
  llc_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n_out(clk_sync_n)
  );

  llc_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset_n_out(apb_reset_n)
  );

  // The port gate has its own synchronizer and stretched copy, placed beside the request and
  // response pins in the middle of the south edge, because the clk synchronizer at the west edge
  // is too far away for the output budget of req_ready and rsp_valid. The two synchronizers may
  // release an edge apart, which the stretch covers.
  llc_reset_sync u_port_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n_out(port_sync_n)
  );

  // The ports open again only once the stretched reset has reached the top, so that no request
  // is taken between the synchronizer's release and the reset of the logic behind the port.
  assign port_enable = port_sync_n & port_stretched_n;

  // STRETCHER
  // Every reset lasts at least 16 clk cycles, so the banks' queues and every handshake clear.
  assign stretch_done = &stretch_count;

  always_ff @(posedge clk) begin
    if (!clk_sync_n) begin
      stretch_count <= '0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stretched_n <= clk_sync_n & stretch_done;
    port_stretched_n <= clk_sync_n & stretch_done;
  end

  // COPIES
  // The bank registers its rst_n once more, so the top's copy has one stage more and both
  // leave reset on the same edge.
  always_ff @(posedge clk) begin
    bank_reset_n <= {BANKS{stretched_n}};
    top_stage_n <= stretched_n;
    top_reset_n <= top_stage_n;
  end

  // Falls one edge after the pin and rises one edge after the top leaves reset.
  always_ff @(posedge clk) begin
    clk_active <= clk_sync_n & top_reset_n;
  end

endmodule
