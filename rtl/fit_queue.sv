// ----------------------------------------------------------------------------
// fit_queue.sv    closed blob and frame-end token queue
// ----------------------------------------------------------------------------

module fit_queue #(
  parameter int DEPTH        = 32,
  parameter int TOKEN_DEPTH  = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  output logic        push_ready,
  input  logic        push_frame_end,
  input  logic [7:0]  push_label,
  input  logic        push_lost,
  input  centroider_pkg::frame_t push_frame,
  input  centroider_pkg::loss_t  push_loss,

  output logic        head_valid,
  output logic        head_frame_end,
  output logic [7:0]  head_label,
  output logic        head_lost,
  output centroider_pkg::frame_t head_frame,
  output centroider_pkg::loss_t  head_loss,
  input  logic        pop,

  output logic        empty
);

  import centroider_pkg::*;

  localparam int ENTRIES = DEPTH + TOKEN_DEPTH;
  localparam int PW      = $clog2(ENTRIES);
  localparam int BW      = $clog2(DEPTH + 1);
  localparam int TW      = $clog2(TOKEN_DEPTH);

  // ==========================================================================
  // Main queue, one entry per token
  // ==========================================================================

  // Frame-end tokens have places of their own beside the DEPTH blobs, so a
  // queue full of blobs never holds a frame end back in the labeler
  logic [ENTRIES-1:0]       entry_frame_end;
  logic [ENTRIES-1:0][7:0]  entry_label;
  logic [ENTRIES-1:0]       entry_lost;
  logic [PW-1:0]            write_pointer;
  logic [PW-1:0]            read_pointer;
  logic [BW-1:0]            blob_count;

  logic [TOKEN_DEPTH-1:0][16:0] token_frame;
  logic [TOKEN_DEPTH-1:0][19:0] token_loss;
  logic [TW-1:0]                token_write;
  logic [TW-1:0]                token_read;
  logic [TW:0]                  token_count;

  frame_t current_frame;

  logic push;
  logic push_blob;
  logic push_token;
  logic pop_blob;
  logic pop_token;

  // The labeler never offers a blob and a token together, and its token
  // flag comes from a register
  assign push_ready = push_frame_end ? (token_count != TOKEN_DEPTH[TW:0]) : (blob_count != DEPTH[BW-1:0]);
  assign push       = push_valid && push_ready;
  assign push_blob  = push && !push_frame_end;
  assign push_token = push && push_frame_end;
  assign pop_blob   = pop && !head_frame_end;
  assign pop_token  = pop && head_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_frame_end <= '0;
      entry_label     <= '0;
      entry_lost      <= '0;
    end else if (push) begin
      entry_frame_end[write_pointer] <= push_frame_end;
      entry_label[write_pointer]     <= push_label;
      entry_lost[write_pointer]      <= push_lost;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      blob_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PW'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PW'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push_blob && !pop_blob) begin
        blob_count <= blob_count + 1'b1;
      end else if (pop_blob && !push_blob) begin
        blob_count <= blob_count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Frame-end token store
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_frame <= '0;
      token_loss  <= '0;
    end else if (push_token) begin
      token_frame[token_write] <= push_frame;
      token_loss[token_write]  <= push_loss;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_write <= '0;
      token_read  <= '0;
      token_count <= '0;
    end else begin
      if (push_token) begin
        token_write <= token_write + 1'b1;
      end
      if (pop_token) begin
        token_read <= token_read + 1'b1;
      end
      if (push_token && !pop_token) begin
        token_count <= token_count + 1'b1;
      end else if (pop_token && !push_token) begin
        token_count <= token_count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Frame of the blobs
  // ==========================================================================

  // A queued blob belongs to the frame of the first token behind it. When no
  // token has arrived yet, it belongs to the frame of the newest blob.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_frame <= '0;
    end else if (push && !push_frame_end) begin
      current_frame <= push_frame;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  assign empty          = (blob_count == '0) && (token_count == '0);
  assign head_valid     = !empty;
  assign head_frame_end = entry_frame_end[read_pointer];
  assign head_label     = entry_label[read_pointer];
  assign head_lost      = entry_lost[read_pointer];
  assign head_frame     = (token_count != '0) ? frame_t'(token_frame[token_read]) : current_frame;
  assign head_loss      = loss_t'(token_loss[token_read]);

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && empty));
      assert (!(pop_token && token_count == '0));
    end
  end

endmodule
