// APB slave in the apb_pclk domain. Each access is passed to the core domain
// by a four-phase req/ack handshake, with write, addr and wdata held in
// registers that the APB reset leaves alone, so a request the core side has
// already taken completes with the values it saw. pready stays low until the
// core acknowledges. While the core is not ready (in reset or initializing)
// an access ends at once with pslverr and no request is raised.
module rss_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        core_ready,
  output logic        req,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        slverr
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DRAIN
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic       ready_sync;
  logic [1:0] settle;
  logic       access;
  logic       done;
  logic       start;

  rss_sync #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ack, core_ready}),
    .q     ({ack_sync, ready_sync})
  );

  // access phase, registered
  // The flag is cleared in the cycle after pready, because the registered
  // view still shows the access phase that has just ended.
  always_ff @(posedge clk) begin
    if (!rst_n) access <= 1'b0;
    else        access <= psel & penable & ~done;
  end

  assign start = (state == IDLE) && access && !done;

  // handshake
  // After a reset the synchronizers need two cycles to show the real ack
  // (settle), and the core may still hold ack from an earlier request, so
  // the bridge starts in DRAIN and waits for ack to fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= DRAIN;
      settle  <= 2'b00;
      req     <= 1'b0;
      done    <= 1'b0;
      prdata  <= '0;
      pslverr <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      done   <= 1'b0;

      case (state)
        IDLE: begin
          if (start && ready_sync) begin
            req   <= 1'b1;
            state <= BUSY;
          end else if (start) begin
            done    <= 1'b1;
            prdata  <= '0;
            pslverr <= 1'b1;
          end
        end

        BUSY: begin
          if (ack_sync) begin
            req     <= 1'b0;
            done    <= 1'b1;
            prdata  <= rdata;
            pslverr <= slverr;
            state   <= DRAIN;
          end else if (!ready_sync) begin
            // core was reset under the request
            req     <= 1'b0;
            done    <= 1'b1;
            prdata  <= '0;
            pslverr <= 1'b1;
            state   <= DRAIN;
          end
        end

        default: begin
          if (settle[1] && !ack_sync) state <= IDLE;
        end
      endcase
    end
  end

  // request fields, not reset
  always_ff @(posedge clk) begin
    if (start && ready_sync) begin
      write <= pwrite;
      addr  <= paddr;
      wdata <= pwdata;
    end
  end

  assign pready = done & rst_n;

endmodule
