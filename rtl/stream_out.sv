// ----------------------------------------------------------------------------
// stream_out.sv    output FIFO, credits and AXI4-Stream master
// ----------------------------------------------------------------------------

module stream_out #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_trailer,
  input  logic [255:0] in_data,
  input  logic         in_bank,
  input  logic         reserve_record,
  input  logic         reserve_trailer,
  output logic         room_record,
  output logic         room_trailer,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         trailer_sent,
  output logic         trailer_bank,
  output logic         ev_record,
  output logic         busy
);

  import centroider_pkg::*;

  // A record per undistortion slot, and one more so that a slot can start
  // again before its last record is written
  localparam int DEPTH = RECORD_BEATS * (LANES + 1);
  localparam int PW    = $clog2(DEPTH);
  localparam int CW    = $clog2(DEPTH + 1);

  // ==========================================================================
  // FIFO storage
  // ==========================================================================

  logic [64:0]   entry [DEPTH];
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [CW-1:0] count;
  logic [2:0]    write_beats;
  logic          pop;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer, input logic [2:0] beats);
    logic [PW:0] sum;
    sum = (PW + 1)'(pointer) + (PW + 1)'(beats);
    return (sum >= (PW + 1)'(DEPTH)) ? PW'(sum - (PW + 1)'(DEPTH)) : PW'(sum);
  endfunction

  assign write_beats = !in_valid  ? 3'd0 :
                       in_trailer ? 3'd1 : 3'(RECORD_BEATS);

  // A record lands in four entries in one cycle. DEPTH is a multiple of
  // four, so entry i only ever takes lane i mod 4 of the rotated input, and
  // the write needs one rotation and no per-entry select.
  logic [64:0] lane [RECORD_BEATS];
  logic [64:0] rotated [RECORD_BEATS];
  logic [PW:0] offset [DEPTH];

  always_comb begin
    for (int k = 0; k < RECORD_BEATS; k++) begin
      lane[k] = {in_trailer, in_data[64*k +: 64]};
    end
    for (int k = 0; k < RECORD_BEATS; k++) begin
      rotated[k] = lane[2'(k - int'(write_pointer[1:0]))];
    end
    for (int i = 0; i < DEPTH; i++) begin
      offset[i] = ((PW + 1)'(i) >= (PW + 1)'(write_pointer)) ?
                  (PW + 1)'(i) - (PW + 1)'(write_pointer) :
                  (PW + 1)'(i + DEPTH) - (PW + 1)'(write_pointer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (in_valid && (offset[i] < (PW + 1)'(write_beats))) begin
          entry[i] <= rotated[i % RECORD_BEATS];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= advance(write_pointer, write_beats);
      read_pointer  <= advance(read_pointer, 3'(pop));
      count         <= count + CW'(write_beats) - CW'(pop);
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The undistortion unit reserves a record's beats when it accepts the
  // blob, and a trailer's beat when it accepts the trailer. Its slots run a
  // fixed schedule that cannot stall, so every write must find its space.
  // The reservation is released when the beats are written.
  logic [CW-1:0] reserved;
  logic [CW-1:0] reserved_next;
  logic [CW-1:0] count_next;
  logic [CW:0]   spare_next;

  assign reserved_next = reserved
                         + (reserve_record  ? CW'(RECORD_BEATS) : CW'(0))
                         + (reserve_trailer ? CW'(1) : CW'(0))
                         - CW'(write_beats);
  assign count_next    = count + CW'(write_beats) - CW'(pop);
  assign spare_next    = (CW + 1)'(DEPTH) - (CW + 1)'(count_next) - (CW + 1)'(reserved_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved     <= '0;
      room_record  <= 1'b1;
      room_trailer <= 1'b1;
    end else begin
      reserved     <= reserved_next;
      room_record  <= !spare_next[CW] && (spare_next >= (CW + 1)'(RECORD_BEATS));
      room_trailer <= !spare_next[CW] && (spare_next >= (CW + 1)'(1));
    end
  end

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  // m_axis_tready arrives 4.2 ns into the cycle, so it only steers the load
  // of the output and skid registers. The FIFO pops on the registered skid
  // state, and a beat popped while tready was low waits in the skid register.
  logic [64:0] skid;
  logic        skid_valid;
  logic [64:0] head;
  logic        accept;

  assign head   = entry[read_pointer];
  assign pop    = (count != '0) && !skid_valid;
  assign accept = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (!m_axis_tvalid || m_axis_tready) begin
        m_axis_tvalid <= skid_valid || pop;
        skid_valid    <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      skid         <= '0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        {m_axis_tlast, m_axis_tdata} <= skid;
      end else if (pop) begin
        {m_axis_tlast, m_axis_tdata} <= head;
      end
    end else if (pop) begin
      skid <= head;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [1:0] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat         <= '0;
      trailer_sent <= 1'b0;
      trailer_bank <= 1'b0;
      ev_record    <= 1'b0;
    end else begin
      trailer_sent <= accept && m_axis_tlast;
      ev_record    <= accept && !m_axis_tlast && (beat == 2'd3);
      if (accept && m_axis_tlast) begin
        trailer_bank <= m_axis_tdata[51];
      end
      if (accept && !m_axis_tlast) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (count_next != '0) || (reserved_next != '0) ||
              (m_axis_tvalid && !m_axis_tready) || skid_valid || pop;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n)
    in_valid -> (count + CW'(write_beats) - CW'(pop) <= CW'(DEPTH)))
    else $error("stream_out: write without space");

  assert property (@(posedge clk) disable iff (!rst_n)
    in_valid -> (reserved >= CW'(write_beats)))
    else $error("stream_out: write without reservation");

  assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && in_trailer) -> (in_data[51] == in_bank))
    else $error("stream_out: trailer bank differs from its beat");

endmodule
