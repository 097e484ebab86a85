// Core-domain end of the APB handshake. A rising edge of the synchronized
// req, seen while the core is ready, becomes a one-cycle strobe to the
// register file, and ack is raised with the held answer until req falls.
// A request already high when the core becomes ready is left over from
// before a core reset, so it is answered with slverr and never performed.
// A request withdrawn before done (APB reset) gets no ack.
module rss_apb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // from the bridge
  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        slverr,

  // register file
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_slverr,
  input  logic        reg_done
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKED
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       live;
  logic       req_sync;
  logic       armed;
  logic       dropped;
  logic       take;
  logic       stale;
  logic       answer;

  rss_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The synchronizer shows its reset value for two cycles after a reset,
  // so req is not judged before settle fills, whatever core_ready does.
  assign live   = settle[1] && core_ready;
  assign take   = (state == IDLE) && req_sync && armed && live;
  assign stale  = (state == IDLE) && req_sync && !armed && live;
  assign answer = (state == ACCESS) && reg_done && req_sync && !dropped;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      settle    <= 2'b00;
      armed     <= 1'b0;
      dropped   <= 1'b0;
      ack       <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      settle    <= {settle[0], 1'b1};
      reg_valid <= take;

      if (take)                  armed <= 1'b0;
      else if (!req_sync && live) armed <= 1'b1;

      case (state)
        IDLE: begin
          if (take) begin
            dropped <= 1'b0;
            state   <= ACCESS;
          end else if (stale) begin
            ack   <= 1'b1;
            state <= ACKED;
          end
        end

        ACCESS: begin
          if (!req_sync) dropped <= 1'b1;
          if (answer) begin
            ack   <= 1'b1;
            state <= ACKED;
          end else if (reg_done) begin
            state <= IDLE;
          end
        end

        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request copy and answer, not reset
  // The answer is not reset, so it stays stable while the APB side samples
  // it even if a core reset drops ack at the same time.
  always_ff @(posedge clk) begin
    if (take) begin
      reg_write <= write;
      reg_addr  <= addr;
      reg_wdata <= wdata;
    end
    if (answer) begin
      rdata  <= reg_rdata;
      slverr <= reg_slverr;
    end else if (stale) begin
      rdata  <= '0;
      slverr <= 1'b1;
    end
  end

endmodule
