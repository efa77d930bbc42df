module ccl_egress (
  input  logic clk,
  input  logic reset,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  output logic [127:0] m_desc_tdata,
  output logic         m_desc_tvalid,
  input  logic         m_desc_tready,
  output logic         m_desc_tlast,

  output logic        eop_sent,
  output logic [11:0] eop_objects,
  output logic [3:0]  eop_errors,
  output logic        eop_overflow,
  output logic        empty
);

  // The record valid is a flop gated by the synchronized reset, so that no record
  // is handed over at the first edge after rst_n is asserted.
  logic         out_valid;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  assign m_desc_tvalid = out_valid & ~reset;
  assign in_ready = !skid_valid;
  assign empty = !out_valid && !skid_valid;

  // output register and skid register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      m_desc_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || m_desc_tready) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        m_desc_tlast <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        m_desc_tlast <= in_valid && in_last;
      end
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  // data registers load regardless of in_valid, which comes late
  always_ff @(posedge clk) begin
    if (!out_valid || m_desc_tready) begin
      m_desc_tdata <= skid_valid ? skid_data : in_data;
    end
    if (out_valid && !m_desc_tready && !skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  // end-of-plane status
  always_ff @(posedge clk) begin
    if (reset) begin
      eop_sent <= 1'b0;
      eop_objects <= 12'd0;
      eop_errors <= 4'd0;
      eop_overflow <= 1'b0;
    end else begin
      eop_sent <= out_valid && m_desc_tready && m_desc_tlast;
      if (out_valid && m_desc_tready && m_desc_tlast) begin
        eop_objects <= m_desc_tdata[11:0];
        eop_errors <= m_desc_tdata[36:33];
        eop_overflow <= m_desc_tdata[32];
      end
    end
  end

endmodule
