module aclr_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_req,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_err
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  port_state_t port_state;
  logic        request_q;
  logic        cross_we_q;
  logic [11:0] cross_addr_q;
  logic [31:0] cross_wdata_q;
  logic        core_ack_sync;
  logic        core_idle_sync;
  logic        accept;

  core_state_t core_state;
  core_state_t core_state_next;
  logic        request_sync;
  logic        core_ack_q;
  logic        core_idle_q;
  logic [31:0] core_rdata_q;
  logic        core_err_q;

  // reg_clk side

  aclr_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({core_ack_q, core_idle_q}),
    .q     ({core_ack_sync, core_idle_sync})
  );

  // a new request waits until the core has closed the previous transfer,
  // which may still run there after a reset of this side alone
  assign accept = (port_state == PORT_IDLE) && reg_req && core_idle_sync && !core_ack_sync;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request_q  <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_err    <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            request_q  <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (core_ack_sync) begin
            request_q  <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= core_rdata_q;
            reg_err    <= core_err_q;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // left without reset so that a reset of this side never changes them under the core
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      cross_we_q    <= reg_we;
      cross_addr_q  <= reg_addr;
      cross_wdata_q <= reg_wdata;
    end
  end

  // clk side

  aclr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_IDLE: begin
        if (request_sync) begin
          core_state_next = CORE_BUSY;
        end
      end
      CORE_BUSY: begin
        if (access_done) begin
          core_state_next = CORE_ACK;
        end
      end
      default: begin
        if (!request_sync) begin
          core_state_next = CORE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state  <= CORE_IDLE;
      core_idle_q <= 1'b0;
      core_ack_q  <= 1'b0;
      access_req  <= 1'b0;
    end else begin
      core_state  <= core_state_next;
      core_idle_q <= (core_state_next == CORE_IDLE);
      core_ack_q  <= (core_state_next == CORE_ACK);
      access_req  <= (core_state == CORE_IDLE) && request_sync;
    end
  end

  // capture the request
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && request_sync) begin
      access_we    <= cross_we_q;
      access_addr  <= cross_addr_q;
      access_wdata <= cross_wdata_q;
    end
  end

  // hold the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata_q <= '0;
      core_err_q   <= 1'b0;
    end else if ((core_state == CORE_BUSY) && access_done) begin
      core_rdata_q <= access_rdata;
      core_err_q   <= access_err;
    end
  end

endmodule
