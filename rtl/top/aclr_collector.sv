module aclr_collector (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_start,
  input  logic         abort_command,
  input  logic [7:0]   ctx_run,
  input  logic [6:0]   last_bin,
  output logic         drain_done,
  output logic         busy,

  input  logic [3:0]   slice_clock_on,
  output logic [3:0]   trace_clock_request,
  output logic [3:0]   trc_req,
  output logic [7:0]   trc_addr,
  input  logic [3:0]   trc_valid,
  input  logic [255:0] trc_data,

  output logic         m_axis_tvalid,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tid,
  input  logic         m_axis_tready
);

  logic        draining;
  logic        reading;
  logic [2:0]  read_context;
  logic [6:0]  read_bin;
  logic        outstanding;
  logic        discard;
  logic [2:0]  pending_context;
  logic        pending_last;
  logic [1:0]  pending_slice;
  logic [1:0]  read_slice;
  logic        issue;
  logic        returned;
  logic        push;
  logic        pop;
  logic [63:0] return_data;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [2:0]  skid_id;

  logic [7:0]  later_mask;
  logic [7:0]  later_run;
  logic [2:0]  next_context;
  logic        more_contexts;
  logic [2:0]  first_context;

  assign read_slice    = read_context[2:1];
  assign pending_slice = pending_context[2:1];

  // running contexts above the current one, lowest first
  assign later_mask = 8'hFE << read_context;
  assign later_run  = ctx_run & later_mask;

  always_comb begin
    next_context  = 3'd0;
    more_contexts = 1'b0;
    for (int c = 7; c >= 0; c--) begin
      if (later_run[c]) begin
        next_context  = c[2:0];
        more_contexts = 1'b1;
      end
    end
  end

  always_comb begin
    first_context = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (ctx_run[c]) begin
        first_context = c[2:0];
      end
    end
  end

  // one trace read at a time, and only while the buffer can take its word
  assign issue       = reading && !outstanding && !(m_axis_tvalid && skid_valid) && slice_clock_on[read_slice];
  assign returned    = outstanding && trc_valid[pending_slice];
  assign return_data = trc_data[64*pending_slice +: 64];
  assign push        = returned && !discard && !abort_command;
  assign pop         = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining        <= 1'b0;
      reading         <= 1'b0;
      read_context    <= 3'd0;
      read_bin        <= 7'd0;
      outstanding     <= 1'b0;
      discard         <= 1'b0;
      pending_context <= 3'd0;
      pending_last    <= 1'b0;
      drain_done      <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      if (abort_command) begin
        draining <= 1'b0;
        reading  <= 1'b0;
        if (outstanding && !returned) begin
          discard <= 1'b1;
        end
      end else if (drain_start) begin
        draining     <= 1'b1;
        reading      <= (ctx_run != 8'd0);
        read_context <= first_context;
        read_bin     <= 7'd0;
      end else if (issue) begin
        pending_context <= read_context;
        pending_last    <= (read_bin == last_bin);
        if (read_bin != last_bin) begin
          read_bin <= read_bin + 7'd1;
        end else if (more_contexts) begin
          read_context <= next_context;
          read_bin     <= 7'd0;
        end else begin
          reading <= 1'b0;
        end
      end else if (draining && !reading && !outstanding && !m_axis_tvalid && !skid_valid) begin
        draining   <= 1'b0;
        drain_done <= 1'b1;
      end
      if (issue) begin
        outstanding <= 1'b1;
      end else if (returned) begin
        outstanding <= 1'b0;
        discard     <= 1'b0;
      end
    end
  end

  // trace request on the shared bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trc_req  <= 4'd0;
      trc_addr <= 8'd0;
    end else begin
      trc_req <= 4'd0;
      if (issue) begin
        trc_req[read_slice] <= 1'b1;
        trc_addr            <= {read_context[0], read_bin};
      end
    end
  end

  always_comb begin
    trace_clock_request = 4'd0;
    if (reading) begin
      trace_clock_request[read_slice] = 1'b1;
    end
    if (outstanding) begin
      trace_clock_request[pending_slice] = 1'b1;
    end
  end

  // two-entry skid buffer, its head drives m_axis
  // An abort drops the second entry, but a beat already offered stays until
  // it is accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 64'd0;
      m_axis_tlast  <= 1'b0;
      m_axis_tid    <= 3'd0;
      skid_valid    <= 1'b0;
      skid_data     <= 64'd0;
      skid_last     <= 1'b0;
      skid_id       <= 3'd0;
    end else if (pop || !m_axis_tvalid) begin
      if (skid_valid && !abort_command) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= skid_data;
        m_axis_tlast  <= skid_last;
        m_axis_tid    <= skid_id;
        skid_valid    <= push;
        if (push) begin
          skid_data <= return_data;
          skid_last <= pending_last;
          skid_id   <= pending_context;
        end
      end else begin
        m_axis_tvalid <= push;
        skid_valid    <= 1'b0;
        if (push) begin
          m_axis_tdata <= return_data;
          m_axis_tlast <= pending_last;
          m_axis_tid   <= pending_context;
        end
      end
    end else if (abort_command) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_data  <= return_data;
      skid_last  <= pending_last;
      skid_id    <= pending_context;
    end
  end

  assign busy = draining || outstanding || m_axis_tvalid || skid_valid;

endmodule
