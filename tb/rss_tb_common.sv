// Random numbers and error reporting shared by the testbench classes

package rss_tb_common_pkg;

  // xorshift64*, so that every simulator draws the same sequence
  class rss_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next32();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      return (n <= 1) ? 0 : int'(next32() % n);
    endfunction

    function bit chance(int per_1024);
      return (next32() & 1023) < per_1024;
    endfunction
  endclass

  class rss_report;
    static int errors = 0;
    static int error_limit = 30;
    static longint cycle = 0;
    static bit stop_requested = 0;

    static function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == error_limit)
        stop_requested = 1;
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction
  endclass

endpackage
