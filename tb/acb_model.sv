// ----------------------------------------------------------------------------
// acb_model.sv: reference model of the unit for the testbench
// ----------------------------------------------------------------------------

package acb_model_pkg;

  import acb_pkg::*;

  localparam int MEM_WORDS  = 8192;
  localparam int DESC_LINES = 64;
  localparam int ALL_TAGS   = TAGS + 8;

  // --------------------------------------------------------------------------
  // Data patterns
  // --------------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Global memory word at a byte address (bits 2:0 ignored)
  function automatic logic [63:0] global_word(logic [47:0] byte_addr);
    return mix64({16'hFAB0, byte_addr[47:3], 3'b000});
  endfunction

  function automatic logic [63:0] fill_word(logic [12:0] addr, int unsigned seed);
    return mix64({seed[15:0], 35'd0, addr});
  endfunction

  // --------------------------------------------------------------------------
  // Barrier word
  // --------------------------------------------------------------------------

  function automatic logic [31:0] sat_add(logic [31:0] a, logic [31:0] b);
    logic [32:0] sum;
    sum = {a[31], a} + {b[31], b};
    if (sum[32:31] == 2'b01) begin
      return 32'h7FFF_FFFF;
    end
    if (sum[32:31] == 2'b10) begin
      return 32'h8000_0000;
    end
    return sum[31:0];
  endfunction

  function automatic logic [63:0] bar_word(bit phase, int expected, int pending, logic [31:0] tx);
    logic [63:0] w;
    w = '0;
    w[BAR_TX_HI:BAR_TX_LO]             = tx;
    w[BAR_PENDING_HI:BAR_PENDING_LO]   = pending[14:0];
    w[BAR_EXPECTED_HI:BAR_EXPECTED_LO] = expected[14:0];
    w[BAR_PHASE]                       = phase;
    return w;
  endfunction

  // Arrival (decrement) and byte count addition with the completion rule
  function automatic logic [63:0] bar_update(logic [63:0] old, bit arrive, logic [31:0] add, output bit complete);
    logic [14:0] pending;
    logic [14:0] expected;
    logic [31:0] tx;
    bit          phase;
    pending  = old[BAR_PENDING_HI:BAR_PENDING_LO];
    expected = old[BAR_EXPECTED_HI:BAR_EXPECTED_LO];
    tx       = old[BAR_TX_HI:BAR_TX_LO];
    phase    = old[BAR_PHASE];
    if (arrive && pending != 0) begin
      pending = pending - 1;
    end
    tx = sat_add(tx, add);
    complete = (pending == 0) && (tx == 0);
    if (complete) begin
      phase   = !phase;
      pending = expected;
    end
    return bar_word(phase, int'(expected), int'(pending), tx);
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old, logic [63:0] data, logic [7:0] mask);
    logic [63:0] w;
    w = old;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) begin
        w[8*i +: 8] = data[8*i +: 8];
      end
    end
    return w;
  endfunction

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  function automatic logic [12:0] word_addr(int row, int group, int bank);
    return {row[7:0], group[1:0], bank[2:0]};
  endfunction

  function automatic int addr_group(logic [12:0] a);
    return int'(a[4:3]);
  endfunction

  function automatic int addr_unit_bank(logic [12:0] a);
    return int'(a[4:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Fabric reads
  // --------------------------------------------------------------------------

  // A freed tag is back in the free list 3 cycles after its response, and
  // its read reaches the pins 3 cycles after that
  localparam int TAG_TURN_CYCLES = 6;

  // A read whose tag was freed this long before a stalled read is taken
  // waits behind it in the unit, and follows it at the next edge
  function automatic bit read_behind_stall(int freed_tick, int taken_tick);
    return freed_tick >= 0 && taken_tick - freed_tick >= TAG_TURN_CYCLES;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptors and commands
  // --------------------------------------------------------------------------

  typedef struct {
    logic [47:0] base;
    logic [31:0] row_pitch;
    logic [31:0] plane_pitch;
    int          width;
    int          rows;
    int          planes;
  } desc_t;

  typedef struct {
    logic [41:0] line;
    int          x;
    int          y;
    int          z;
    logic [12:0] dst;
    logic [12:0] barrier;
  } cmd_t;

  function automatic logic [255:0] desc_bits(desc_t d);
    logic [255:0] b;
    b = '0;
    b[47:0]    = d.base;
    b[79:48]   = d.row_pitch;
    b[111:80]  = d.plane_pitch;
    b[119:112] = 8'(d.width - 1);
    b[127:120] = 8'(d.rows - 1);
    b[135:128] = 8'(d.planes - 1);
    return b;
  endfunction

  function automatic desc_t desc_from_bits(logic [255:0] b);
    desc_t d;
    d.base        = b[47:0];
    d.row_pitch   = b[79:48];
    d.plane_pitch = b[111:80];
    d.width       = int'(b[119:112]) + 1;
    d.rows        = int'(b[127:120]) + 1;
    d.planes      = int'(b[135:128]) + 1;
    return d;
  endfunction

  function automatic logic [CMD_W-1:0] cmd_bits(cmd_t c);
    logic [CMD_W-1:0] b;
    b = '0;
    b[41:0]    = c.line;
    b[57:42]   = 16'(c.x);
    b[73:58]   = 16'(c.y);
    b[89:74]   = 16'(c.z);
    b[102:90]  = c.dst;
    b[115:103] = c.barrier;
    return b;
  endfunction

  // --------------------------------------------------------------------------
  // Copy record
  // --------------------------------------------------------------------------

  class copy_rec;
    int            id;
    cmd_t          cmd;
    desc_t         desc;
    bit            desc_miss;
    int            bytes;
    int            waiter;
    logic [47:0]   sectors[$];
    logic [12:0]   dst_words[$];
    logic [47:0]   src_bytes[$];
    int            reads_due[logic [47:0]];
    int            reads_left;
    int            rsp_left;
    int            accept_tick;
    int            last_rsp_tick;
    logic [47:0]   last_sector_addr;
    bit            done;
    bit            lost;

    function new(int id_value, cmd_t c, desc_t d);
      logic [47:0] row_start;
      logic [47:0] row_end;
      logic [47:0] src;
      id     = id_value;
      cmd    = c;
      desc   = d;
      waiter = -1;
      bytes  = d.width * d.rows * d.planes * 8;
      for (int p = 0; p < d.planes; p++) begin
        for (int r = 0; r < d.rows; r++) begin
          row_start = d.base + 48'(c.z + p) * 48'(d.plane_pitch) + 48'(c.y + r) * 48'(d.row_pitch) + 48'(c.x) * 48'd8;
          row_end   = row_start + 48'(d.width * 8 - 1);
          for (logic [47:0] s = {row_start[47:6], 6'd0}; s <= {row_end[47:6], 6'd0}; s += 48'd64) begin
            sectors.push_back(s);
            if (reads_due.exists(s)) begin
              reads_due[s]++;
            end else begin
              reads_due[s] = 1;
            end
          end
          for (int w = 0; w < d.width; w++) begin
            src = row_start + 48'(w * 8);
            dst_words.push_back(13'(int'(c.dst) + (p * d.rows + r) * d.width + w));
            src_bytes.push_back(src);
          end
        end
      end
      reads_left    = sectors.size();
      rsp_left      = sectors.size();
      last_rsp_tick = -1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Unit state: shared memory, descriptor cache, descriptors in memory
  // --------------------------------------------------------------------------

  class acb_model;
    logic [63:0]  mem[MEM_WORDS];
    bit           known[MEM_WORDS];
    bit           dc_valid[DESC_LINES];
    logic [35:0]  dc_tag[DESC_LINES];
    logic [255:0] desc_mem[logic [41:0]];
    logic [63:0]  held_value[logic [12:0]];

    function new();
      for (int i = 0; i < MEM_WORDS; i++) begin
        mem[i]   = '0;
        known[i] = 0;
      end
      invalidate();
    endfunction

    function void invalidate();
      for (int i = 0; i < DESC_LINES; i++) begin
        dc_valid[i] = 0;
        dc_tag[i]   = '0;
      end
    endfunction

    function void set(logic [12:0] a, logic [63:0] v);
      mem[a]   = v;
      known[a] = 1;
    endfunction

    function void forget(logic [12:0] a);
      known[a] = 0;
    endfunction

    // A word whose write-back sector writes hold from now until a core
    // reset: the reset loses every write that it holds
    function void hold_word(logic [12:0] a);
      held_value[a] = mem[a];
    endfunction

    function void drop_held_writes();
      foreach (held_value[a]) begin
        set(a, held_value[a]);
      end
      held_value.delete();
    endfunction

    // Lookup at command acceptance; a miss fills the entry
    function bit desc_lookup(logic [41:0] line);
      int idx;
      idx = int'(line[5:0]);
      if (dc_valid[idx] && dc_tag[idx] == line[41:6]) begin
        return 0;
      end
      dc_valid[idx] = 1;
      dc_tag[idx]   = line[41:6];
      return 1;
    endfunction

    function desc_t desc_of(logic [41:0] line);
      return desc_from_bits(desc_mem[line]);
    endfunction

    // Sector contents as the fabric returns them
    function logic [SECTOR_W-1:0] sector_data(logic [47:0] addr);
      logic [SECTOR_W-1:0] d;
      for (int w = 0; w < 8; w++) begin
        d[64*w +: 64] = global_word({addr[47:6], 6'd0} + 48'(8 * w));
      end
      if (desc_mem.exists(addr[47:6])) begin
        d[255:0] = desc_mem[addr[47:6]];
      end
      return d;
    endfunction

    // One lane operation in the order the banks perform it
    function void apply(logic [2:0] op, logic [12:0] a, logic [63:0] data, logic [7:0] mask,
                        output bit has_ret, output logic [63:0] ret, output bit complete);
      logic [63:0] old;
      old      = mem[a];
      has_ret  = 0;
      ret      = '0;
      complete = 0;
      case (op)
        OP_LOAD: begin
          has_ret = 1;
          ret     = old;
        end
        OP_STORE: begin
          if (mask != 8'h00) begin
            mem[a] = merge_bytes(old, data, mask);
          end
        end
        OP_BAR_INIT: begin
          mem[a]   = bar_word(0, int'(data[14:0]), int'(data[14:0]), 32'd0);
          known[a] = 1;
        end
        OP_BAR_ARRIVE: begin
          mem[a] = bar_update(old, 1, data[31:0], complete);
        end
        OP_BAR_EXPECT_TX: begin
          mem[a] = bar_update(old, 0, data[31:0], complete);
        end
        OP_BAR_WAIT: begin
          has_ret = 1;
          ret     = (old[BAR_PHASE] != data[0]) ? 64'd1 : 64'd0;
        end
        default: begin
        end
      endcase
    endfunction

    function void copy_update(logic [12:0] a, int bytes, output bit complete);
      mem[a] = bar_update(mem[a], 0, -32'(bytes), complete);
    endfunction

    function void copy_land(copy_rec c);
      for (int i = 0; i < c.dst_words.size(); i++) begin
        set(c.dst_words[i], global_word(c.src_bytes[i]));
      end
    endfunction
  endclass

endpackage
