`timescale 1ns/1ps

package ptw_tb_pkg;

  typedef bit [511:0] line_t;
  typedef bit [37:0] line_addr_t;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // fabric answer of a line
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 1;
  localparam int RESP_DECERR = 2;
  localparam int RESP_NOLAST = 3;
  localparam int RESP_EXOKAY = 4;

  // reply status
  localparam bit [3:0] STATUS_OK = 4'h0;
  localparam bit [3:0] STATUS_PERMISSION = 4'h1;
  localparam bit [3:0] STATUS_NOT_PRESENT = 4'h4;
  localparam bit [3:0] STATUS_BUS_ERROR = 4'h8;

  // register map
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_BIST_CTRL = 12'h008;
  localparam bit [11:0] REG_BIST_RESULT = 12'h00C;
  localparam bit [11:0] REG_WALKERS = 12'h010;
  localparam bit [11:0] REG_ROOT = 12'h100;

  typedef struct packed {
    bit [3:0] status;
    bit [3:0] permissions;
    bit [31:0] ppn;
  } result_t;

  // walk result with the number of table lines the walk consumed
  typedef struct packed {
    result_t result;
    bit [2:0] lines;
  } outcome_t;

  // random numbers: one generator for the whole bench, so a seed repeats a run in any simulator
  bit [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] rng64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic void rng_seed(int seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 * (64'(seed) + 64'd1);
    if (rng_state == 0)
      rng_state = 64'd1;
    repeat (4) void'(rng64());
  endfunction

  function automatic int unsigned rng_below(int unsigned limit);
    bit [63:0] value;
    if (limit == 0)
      return 0;
    value = rng64();
    return int'(value[62:31] % 32'(limit));
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng_below(32'(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return int'(rng_below(100)) < percent;
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int k = 0; k < 8; k++)
      line[64*k +: 64] = rng64();
    return line;
  endfunction

  // noise in every entry with its valid bit clear
  function automatic line_t blank_line();
    line_t line;
    line = random_line();
    for (int k = 0; k < 8; k++)
      line[64*k] = 1'b0;
    return line;
  endfunction

  // formats
  function automatic bit [8:0] level_index(bit [35:0] vpn, int level);
    return vpn[35 - 9*level -: 9];
  endfunction

  function automatic line_addr_t line_address(bit [31:0] table_page, bit [8:0] index);
    return {table_page, index[8:3]};
  endfunction

  function automatic bit [63:0] entry_of(line_t line, bit [2:0] k);
    return line[64*k +: 64];
  endfunction

  function automatic line_t with_entry(line_t line, bit [2:0] k, bit [63:0] entry);
    line_t result;
    result = line;
    result[64*k +: 64] = entry;
    return result;
  endfunction

  function automatic bit [63:0] make_entry(bit valid, bit [3:0] permissions, bit [31:0] page);
    bit [63:0] entry;
    entry = rng64();
    entry[0] = valid;
    entry[4:1] = permissions;
    entry[43:12] = page;
    return entry;
  endfunction

  function automatic bit [63:0] pack_miss(bit [19:0] tag, bit [3:0] access, bit [3:0] context_id, bit [35:0] vpn);
    return {tag, access, context_id, vpn};
  endfunction

  // line key of a level: the context and the VPN bits above that level's entry index
  function automatic bit [39:0] line_key(bit [3:0] context_id, bit [35:0] vpn, int level);
    bit [35:0] mask;
    mask = ~36'd0 << (36 - (6 + 9*level));
    return {context_id, vpn & mask};
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      STATUS_OK: return "ok";
      STATUS_PERMISSION: return "permission";
      4'h4: return "not-present-L0";
      4'h5: return "not-present-L1";
      4'h6: return "not-present-L2";
      4'h7: return "not-present-L3";
      STATUS_BUS_ERROR: return "bus-error";
      default: return $sformatf("bad-%0h", status);
    endcase
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("%s ppn=%08h perm=%04b", status_name(result.status), result.ppn, result.permissions);
  endfunction

endpackage
