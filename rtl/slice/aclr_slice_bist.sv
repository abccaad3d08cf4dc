module aclr_slice_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start,
  output logic       bist_enable,
  output logic       bist_port,
  output logic [3:0] bist_ren,
  output logic [3:0] bist_wen,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  input  logic [3:0] bist_error,
  output logic [3:0] bist_done,
  output logic [3:0] bist_fail
);

  // The coefficient and trace macros and port A of both delay lines are
  // tested together, then port B of both delay lines.
  localparam logic [3:0] PORT_A_MACROS = 4'b1111;
  localparam logic [3:0] PORT_B_MACROS = 4'b0110;

  // Enable changes are kept three cycles away from any access, which covers
  // the collar's quiet cycles, and the last compare returns three cycles
  // after the last read.
  localparam logic [2:0] ENTER_CYCLES = 3'd3;
  localparam logic [2:0] LEAVE_CYCLES = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_step;
  logic       read_step;
  logic       single_step;
  logic       element_down;
  logic       step_data;
  logic       address_last;
  logic       march_last;
  logic       running;
  logic       port_b;

  // march c- sequence
  // Elements 1 to 4 read then write each word, element 0 only writes and
  // element 5 only reads. Elements 2 and 4 expect ones, 1 and 3 write them.
  assign single_step = (element == 3'd0) | (element == 3'd5);
  assign read_step = (element == 3'd5) | ((element != 3'd0) & ~second_step);
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign step_data = read_step ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign address_last = address == 8'd255;
  assign march_last = (element == 3'd5) & address_last;
  assign running = state == MARCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      address <= 8'd0;
      second_step <= 1'b0;
      bist_enable <= 1'b0;
      port_b <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= ENTER;
            wait_count <= ENTER_CYCLES;
            bist_enable <= 1'b1;
            port_b <= 1'b0;
          end
        end
        ENTER: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= MARCH;
            element <= 3'd0;
            address <= 8'd0;
            second_step <= 1'b0;
          end
        end
        MARCH: begin
          second_step <= ~single_step & ~second_step;
          if (single_step | second_step) begin
            address <= address + 8'd1;
            if (address_last) begin
              element <= element + 3'd1;
            end
          end
          if (march_last & ~port_b) begin
            element <= 3'd0;
            port_b <= 1'b1;
          end else if (march_last) begin
            state <= LEAVE;
            wait_count <= LEAVE_CYCLES;
          end
        end
        LEAVE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd4) begin
            bist_enable <= 1'b0;
          end
          if (wait_count == 3'd1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ren <= 4'd0;
      bist_wen <= 4'd0;
    end else begin
      bist_ren <= {4{running & read_step}} & (port_b ? PORT_B_MACROS : PORT_A_MACROS);
      bist_wen <= {4{running & ~read_step}} & (port_b ? PORT_B_MACROS : PORT_A_MACROS);
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      bist_port <= port_b;
      bist_addr <= element_down ? ~address : address;
      bist_data <= step_data;
    end
  end

  // result flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 4'd0;
      bist_fail <= 4'd0;
    end else if (bist_start & (state == IDLE)) begin
      bist_done <= 4'd0;
      bist_fail <= 4'd0;
    end else begin
      bist_fail <= bist_fail | bist_error;
      if ((state == LEAVE) & (wait_count == 3'd1)) begin
        bist_done <= 4'b1111;
      end
    end
  end

endmodule
