// ----------------------------------------------------------------------------
// status_sync.sv    held-data crossing of core status to hclk
// ----------------------------------------------------------------------------

module status_sync #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clk_rst_n,
  input  logic [WIDTH-1:0] data_in,
  input  logic             hclk,
  input  logic             hclk_rst_n,
  output logic [WIDTH-1:0] data_out,
  output logic             valid
);

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Four-phase request and acknowledge, so that a reset of either side drops
  // its own level and can never be taken for a new transfer.
  logic             request;
  logic             request_next;
  logic             hold;
  logic             capture;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic [WIDTH-1:0] snapshot;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_acknowledge (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // hold follows request but is set by the reset, and the snapshot has no
  // reset. A core reset can fall while the host side loads the snapshot, and
  // this keeps the snapshot unchanged from then until after the release.
  assign capture = !hold && !acknowledge_seen;

  always_comb begin
    request_next = request;
    if (capture) begin
      request_next = 1'b1;
    end else if (request && acknowledge_seen) begin
      request_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request <= 1'b0;
      hold    <= 1'b1;
    end else begin
      request <= request_next;
      hold    <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= data_in;
    end
  end

  // ==========================================================================
  // Host side
  // ==========================================================================

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      data_out <= '0;
      valid    <= 1'b0;
    end else if (request_seen && !acknowledge) begin
      data_out <= snapshot;
      valid    <= 1'b1;
    end
  end

endmodule
