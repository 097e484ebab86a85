// Parser driver: two lanes, one shared ready, lane 0 older

package rss_parser_pkg;
  import rss_tb_common_pkg::*;

  class rss_parser;
    rss_rng rng;

    bit enabled;
    int rate[2];

    // bucket choice in this order: forced lists, round-robin list, weighted list, uniform
    int forced[2][$];
    int round_robin[$];
    int round_robin_position;
    int weighted_bucket[$];
    int weighted_weight[$];
    int weight_uniform;
    bit blocked[2048];
    bit block_uniform_only;

    // offer on the bus
    bit valid[2];
    int bucket[2];
    logic [31:0] hash[2];
    logic [47:0] desc[2];
    longint serial[2];
    bit held;
    bit accepted;

    longint next_serial;

    function new(rss_rng generator);
      rng = generator;
      enabled = 0;
      rate[0] = 1024;
      rate[1] = 1024;
      round_robin_position = 0;
      weight_uniform = 1;
      block_uniform_only = 0;
      held = 0;
      accepted = 0;
      next_serial = 1;
      foreach (valid[i]) begin
        valid[i] = 0;
        bucket[i] = 0;
        hash[i] = 0;
        desc[i] = 0;
        serial[i] = 0;
      end
      foreach (blocked[b])
        blocked[b] = 0;
    endfunction

    function void set_rate(int lane0, int lane1);
      rate[0] = lane0;
      rate[1] = lane1;
    endfunction

    function void clear_choice();
      round_robin.delete();
      round_robin_position = 0;
      weighted_bucket.delete();
      weighted_weight.delete();
      weight_uniform = 1;
    endfunction

    function void add_weight(int b, int weight);
      weighted_bucket.push_back(b);
      weighted_weight.push_back(weight);
    endfunction

    function void block(int b, bit on);
      blocked[b] = on;
    endfunction

    function int uniform_bucket();
      int b;
      for (int attempt = 0; attempt < 64; attempt++) begin
        b = rng.below(2048);
        if (!blocked[b])
          return b;
      end
      return -1;
    endfunction

    function int choose_bucket(int lane);
      int total;
      int pick;
      if (forced[lane].size() > 0)
        return forced[lane].pop_front();
      if (round_robin.size() > 0) begin
        pick = round_robin[round_robin_position];
        round_robin_position = (round_robin_position + 1) % round_robin.size();
        if (pick < 0 || blocked[pick])
          return -1;
        return pick;
      end
      total = weight_uniform;
      foreach (weighted_weight[i])
        total += weighted_weight[i];
      pick = rng.below(total);
      foreach (weighted_weight[i]) begin
        if (pick < weighted_weight[i])
          return blocked[weighted_bucket[i]] ? -1 : weighted_bucket[i];
        pick -= weighted_weight[i];
      end
      return uniform_bucket();
    endfunction

    function void drop_offer();
      held = 0;
      foreach (valid[i])
        valid[i] = 0;
    endfunction

    typedef struct packed {
      logic [1:0] valid;
      logic [31:0] hash0;
      logic [31:0] hash1;
      logic [47:0] desc0;
      logic [47:0] desc1;
      logic [63:0] serial0;
      logic [63:0] serial1;
      logic [10:0] bucket0;
      logic [10:0] bucket1;
      logic accepted;
    } offer_t;

    function offer_t offer();
      offer_t o;
      o.valid = {valid[1], valid[0]};
      o.hash0 = hash[0];
      o.hash1 = hash[1];
      o.desc0 = desc[0];
      o.desc1 = desc[1];
      o.serial0 = serial[0];
      o.serial1 = serial[1];
      o.bucket0 = bucket[0];
      o.bucket1 = bucket[1];
      o.accepted = accepted;
      return o;
    endfunction

    // one cycle, called before the edge at which ready is the sampled value
    function void step(bit ready);
      if (!held) begin
        for (int lane = 0; lane < 2; lane++) begin
          int b = -1;
          valid[lane] = 0;
          if (forced[lane].size() > 0)
            b = forced[lane].pop_front();
          else if (enabled && rng.chance(rate[lane]))
            b = choose_bucket(lane);
          if (b >= 0) begin
            logic [20:0] upper;
            logic [15:0] tag;
            upper = rng.next32();
            tag = rng.next32();
            valid[lane] = 1;
            bucket[lane] = b;
            hash[lane] = {upper, b[10:0]};
            serial[lane] = next_serial;
            desc[lane] = {tag, next_serial[31:0]};
            next_serial++;
          end
        end
      end
      accepted = ready && (valid[0] || valid[1]);
      held = (valid[0] || valid[1]) && !ready;
    endfunction
  endclass

endpackage
