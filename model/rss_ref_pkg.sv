// Reference model of rss: mapping, order bookkeeping, registers and dispatch words

package rss_ref_pkg;

  // sizes
  localparam int BUCKETS = 2048;
  localparam int QUEUES = 256;
  localparam int DRAIN_SLOTS = 8;
  localparam int DRAIN_SLOTS_MIN = 4;
  localparam int DRAIN_SLOTS_MAX = 16;
  localparam int HOLD_ENTRIES = 256;
  localparam int HOLD_RESERVE = 8;
  localparam int RETIRE_CREDITS = 16;
  localparam int DISPATCH_CREDITS_MAX = 63;
  localparam int COUNT_MAX = 4095;
  localparam int INIT_CYCLES = 256;
  localparam int LATENCY = 5;
  localparam int LATENCY_LIMIT = 6;
  localparam int EPOCH_LEN_MIN = 8192;
  localparam int EPOCH_LEN_MAX = 32'h7FFFF;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_EPOCH_LEN = 12'h008;
  localparam logic [11:0] REG_MOVE_LIMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERR = 12'h014;
  localparam logic [11:0] REG_IRQ_EN = 12'h018;
  localparam logic [11:0] REG_UNDERFLOW_CNT = 12'h01C;
  localparam logic [11:0] REG_SAT_BUCKET = 12'h020;
  localparam logic [11:0] REG_MOVE_CNT = 12'h024;
  localparam logic [11:0] REG_ABORT_CNT = 12'h028;
  localparam logic [11:0] REG_REBAL_LAST = 12'h02C;
  localparam logic [11:0] REG_MOVE = 12'h030;
  localparam logic [11:0] REG_MOVE_STATUS = 12'h034;
  localparam logic [11:0] REG_SLOT0 = 12'h040;
  localparam logic [11:0] REG_QUEUE_EN0 = 12'h0C0;
  localparam logic [11:0] REG_TBL_ADDR = 12'h100;
  localparam logic [11:0] REG_TBL_DATA = 12'h104;

  localparam logic [31:0] ID_VALUE = 32'h0001_5253;

  localparam logic [2:0] ERR_UNDERFLOW = 3'b001;
  localparam logic [2:0] ERR_SATURATED = 3'b010;
  localparam logic [2:0] ERR_ABORT = 3'b100;

  typedef enum int {REG_NONE, REG_RO, REG_RW, REG_RW1C, REG_WO, REG_TABLE} reg_kind_t;

  // bucket fields
  function automatic int bank_of(int bucket);
    return (bucket >> 1) & 15;
  endfunction

  function automatic int bank_address_of(int bucket);
    return (bucket >> 5) & 63;
  endfunction

  function automatic int default_queue(int bucket);
    return bucket % QUEUES;
  endfunction

  function automatic logic [66:0] dispatch_word(int bucket, int queue, logic [47:0] desc);
    return {bucket[10:0], queue[7:0], desc};
  endfunction

  function automatic logic [31:0] move_word(int bucket, int queue);
    logic [31:0] word;
    word = '0;
    word[26:16] = bucket[10:0];
    word[7:0] = queue[7:0];
    return word;
  endfunction

  // Indirection table as seen at the ports
  class rss_ref_table;
    int queue_of[BUCKETS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BUCKETS; b++)
        queue_of[b] = default_queue(b);
    endfunction

    function void write(int bucket, int queue);
      queue_of[bucket] = queue & 255;
    endfunction

    function int lookup(int bucket);
      return queue_of[bucket];
    endfunction

    function int count_in(int queue);
      int n = 0;
      for (int b = 0; b < BUCKETS; b++)
        if (queue_of[b] == queue)
          n++;
      return n;
    endfunction
  endclass

  // Per-bucket order: descriptors carry serials in acceptance order
  class rss_ref_order;
    longint last_dispatched[BUCKETS];
    longint last_retired[BUCKETS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BUCKETS; b++) begin
        last_dispatched[b] = -1;
        last_retired[b] = -1;
      end
    endfunction

    // each returns 0 when the serial overtakes a later one of its bucket
    function bit dispatch(int bucket, longint serial);
      bit in_order = serial > last_dispatched[bucket];
      if (in_order)
        last_dispatched[bucket] = serial;
      return in_order;
    endfunction

    function bit retire(int bucket, longint serial);
      bit in_order = serial > last_retired[bucket];
      if (in_order)
        last_retired[bucket] = serial;
      return in_order;
    endfunction
  endclass

  // Register map and the values that read-back must show
  class rss_ref_regs;
    logic [31:0] ctrl;
    logic [31:0] epoch_len;
    logic [31:0] move_limit;
    logic [31:0] irq_en;
    logic [31:0] queue_en[8];
    logic [31:0] tbl_addr;
    int slots;

    function new();
      slots = DRAIN_SLOTS;
      reset();
    endfunction

    // core reset returns the core-side register file to these
    function void reset();
      ctrl = 0;
      epoch_len = EPOCH_LEN_MAX;
      move_limit = 1;
      irq_en = 0;
      foreach (queue_en[j])
        queue_en[j] = 32'hFFFF_FFFF;
      tbl_addr = 0;
    endfunction

    function reg_kind_t kind(logic [11:0] addr);
      logic [11:0] word = {addr[11:2], 2'b00};
      case (word)
        REG_ID, REG_STATUS, REG_UNDERFLOW_CNT, REG_SAT_BUCKET, REG_MOVE_CNT,
        REG_ABORT_CNT, REG_REBAL_LAST, REG_MOVE_STATUS:
          return REG_RO;
        REG_CTRL, REG_EPOCH_LEN, REG_MOVE_LIMIT, REG_IRQ_EN, REG_TBL_ADDR:
          return REG_RW;
        REG_ERR:
          return REG_RW1C;
        REG_MOVE:
          return REG_WO;
        REG_TBL_DATA:
          return REG_TABLE;
        default: ;
      endcase
      if (word >= REG_SLOT0 && word < REG_SLOT0 + 4 * slots)
        return REG_RO;
      if (word >= REG_QUEUE_EN0 && word < REG_QUEUE_EN0 + 32)
        return REG_RW;
      return REG_NONE;
    endfunction

    function bit mapped(logic [11:0] addr);
      return kind(addr) != REG_NONE;
    endfunction

    // bits that a write can set
    function logic [31:0] write_mask(logic [11:0] addr);
      logic [11:0] word = {addr[11:2], 2'b00};
      case (word)
        REG_CTRL: return 32'h1;
        REG_EPOCH_LEN: return 32'h7FFFF;
        REG_MOVE_LIMIT: return 32'hF;
        REG_IRQ_EN: return 32'h7;
        REG_TBL_ADDR: return 32'h7FF;
        default: ;
      endcase
      if (word >= REG_QUEUE_EN0 && word < REG_QUEUE_EN0 + 32)
        return 32'hFFFF_FFFF;
      return 0;
    endfunction

    // reset value of registers whose value after reset is fixed
    function bit reset_value(logic [11:0] addr, output logic [31:0] value);
      logic [11:0] word = {addr[11:2], 2'b00};
      value = 0;
      case (word)
        REG_ID: value = ID_VALUE;
        REG_CTRL, REG_ERR, REG_IRQ_EN, REG_UNDERFLOW_CNT, REG_SAT_BUCKET, REG_MOVE_CNT,
        REG_ABORT_CNT, REG_REBAL_LAST, REG_MOVE, REG_MOVE_STATUS, REG_TBL_ADDR:
          value = 0;
        REG_EPOCH_LEN: value = EPOCH_LEN_MAX;
        REG_MOVE_LIMIT: value = 1;
        default: begin
          if (word >= REG_SLOT0 && word < REG_SLOT0 + 4 * slots)
            value = 0;
          else if (word >= REG_QUEUE_EN0 && word < REG_QUEUE_EN0 + 32)
            value = 32'hFFFF_FFFF;
          else
            return 0;
        end
      endcase
      return 1;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      logic [11:0] word = {addr[11:2], 2'b00};
      case (word)
        REG_CTRL: ctrl = data & 32'h1;
        REG_EPOCH_LEN: epoch_len = ((data & 32'h7FFFF) < EPOCH_LEN_MIN) ? EPOCH_LEN_MIN : (data & 32'h7FFFF);
        REG_MOVE_LIMIT: move_limit = data & 32'hF;
        REG_IRQ_EN: irq_en = data & 32'h7;
        REG_TBL_ADDR: tbl_addr = data & 32'h7FF;
        default:
          if (word >= REG_QUEUE_EN0 && word < REG_QUEUE_EN0 + 32)
            queue_en[(word - REG_QUEUE_EN0) >> 2] = data;
      endcase
    endfunction

    // expected read of a register held in this model; 0 when the value lives elsewhere
    function bit expected(logic [11:0] addr, output logic [31:0] value);
      logic [11:0] word = {addr[11:2], 2'b00};
      value = 0;
      case (word)
        REG_ID: value = ID_VALUE;
        REG_CTRL: value = ctrl;
        REG_EPOCH_LEN: value = epoch_len;
        REG_MOVE_LIMIT: value = move_limit;
        REG_IRQ_EN: value = irq_en;
        REG_TBL_ADDR: value = tbl_addr;
        REG_MOVE: value = 0;
        default: begin
          if (word >= REG_QUEUE_EN0 && word < REG_QUEUE_EN0 + 32)
            value = queue_en[(word - REG_QUEUE_EN0) >> 2];
          else
            return 0;
        end
      endcase
      return 1;
    endfunction

    function bit queue_enabled(int queue);
      return queue_en[queue >> 5][queue & 31];
    endfunction
  endclass

endpackage
