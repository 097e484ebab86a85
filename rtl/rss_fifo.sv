// Small register FIFO whose head comes from a register
module rss_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_next;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   level;
  logic [PTR_W:0]   level_next;
  logic             full;

  assign head_valid = level != '0;
  assign full = level == (PTR_W+1)'(DEPTH);
  assign read_next = (read_ptr == PTR_W'(DEPTH-1)) ? '0 : read_ptr + 1'b1;
  assign level_next = level + (PTR_W+1)'(push) - (PTR_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

  // The head register is reloaded every cycle, from the array or from the push when the FIFO
  // would otherwise be empty, so the head mux stays off the pop decision.
  always_ff @(posedge clk) begin
    if (level == (PTR_W+1)'(pop)) begin
      head_data <= push_data;
    end else if (pop) begin
      head_data <= entries[read_next];
    end else begin
      head_data <= entries[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH-1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_next;
      end
      level <= level_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full && !pop)) else $error("rss_fifo: push into a full FIFO");
      assert (!(pop && !head_valid)) else $error("rss_fifo: pop from an empty FIFO");
    end
  end
`endif

endmodule
