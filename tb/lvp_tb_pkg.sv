// ============================================================================
// lvp_tb_pkg.sv : register map and reference equations for the testbench
// ============================================================================
`timescale 1ns/1ps

package lvp_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] A_ID               = 12'h000;
  localparam logic [11:0] A_CTRL             = 12'h004;
  localparam logic [11:0] A_STATUS           = 12'h008;
  localparam logic [11:0] A_ERROR            = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE       = 12'h010;
  localparam logic [11:0] A_RESET_STATUS     = 12'h014;
  localparam logic [11:0] A_PAGE_LINES       = 12'h018;
  localparam logic [11:0] A_LINE_PIXELS      = 12'h01C;
  localparam logic [11:0] A_NCO_INCREMENT    = 12'h020;
  localparam logic [11:0] A_BD_MIN           = 12'h024;
  localparam logic [11:0] A_BD_MAX           = 12'h028;
  localparam logic [11:0] A_ZONE_PIXELS      = 12'h02C;
  localparam logic [11:0] A_FACET_COUNT      = 12'h030;
  localparam logic [11:0] A_UNDERRUN_PIXELS  = 12'h040;
  localparam logic [11:0] A_LINE_UNDERRUNS   = 12'h050;
  localparam logic [11:0] A_DISCARDED_PIXELS = 12'h060;
  localparam logic [11:0] A_BEAM_CONSTANT    = 12'h080;
  localparam logic [11:0] A_BEAM_START_DELAY = 12'h090;
  localparam logic [11:0] A_PULSE_CODE       = 12'h100;
  localparam logic [11:0] A_LINEARITY        = 12'h200;
  localparam logic [11:0] A_FACET            = 12'h280;
  localparam logic [11:0] A_THRESHOLD        = 12'h400;
  localparam logic [11:0] A_PROFILE          = 12'h800;

  // ID format (specification, section 15): 'LV', major, minor and the metal
  // revision that the tie cells give, 0 as release 1.3 is laid out.
  localparam logic [15:0] ID_DESIGN = 16'h4C56;
  localparam logic [7:0]  ID_MAJOR  = 8'h01;
  localparam logic [3:0]  ID_MINOR  = 4'h3;
  localparam logic [3:0]  ID_METAL  = 4'h0;
  localparam logic [31:0] ID_VALUE  = {ID_DESIGN, ID_MAJOR, ID_MINOR, ID_METAL};
  localparam logic [31:0] ONE      = 32'h0100_0000;

  // ERROR fields
  localparam int E_STREAM_LONG   = 0;
  localparam int E_STREAM_SHORT  = 1;
  localparam int E_STREAM_TUSER  = 2;
  localparam int E_STREAM_NOPAGE = 3;
  localparam int E_CLIP          = 4;
  localparam int E_BD_EARLY      = 8;
  localparam int E_BD_TIMEOUT    = 12;
  localparam int E_UNDERRUN      = 16;
  localparam int E_LINE_UNDERRUN = 20;
  localparam int E_LINE_CUT      = 24;
  localparam int ERROR_BITS      = 28;

  // event counters
  localparam int C_UNDERRUN   = 0;
  localparam int C_LINE_UNDER = 1;
  localparam int C_DISCARDED  = 2;

  typedef enum int {
    R_HOLE, R_ID, R_CTRL, R_STATUS, R_ERROR, R_IRQ_ENABLE, R_RESET_STATUS,
    R_PAGE_LINES, R_LINE_PIXELS, R_NCO_INCREMENT, R_BD_MIN, R_BD_MAX, R_ZONE_PIXELS,
    R_FACET_COUNT, R_UNDERRUN_PIXELS, R_LINE_UNDERRUNS, R_DISCARDED_PIXELS,
    R_BEAM_CONSTANT, R_BEAM_START_DELAY, R_PULSE_CODE, R_LINEARITY, R_FACET0, R_FACET1,
    R_THRESHOLD, R_PROFILE0, R_PROFILE1
  } reg_kind_t;

  function automatic reg_kind_t decode(logic [11:0] address, int segments, output int index);
    index = 0;
    if (address[1:0] != 2'b00) return R_HOLE;
    case (address)
      A_ID:            return R_ID;
      A_CTRL:          return R_CTRL;
      A_STATUS:        return R_STATUS;
      A_ERROR:         return R_ERROR;
      A_IRQ_ENABLE:    return R_IRQ_ENABLE;
      A_RESET_STATUS:  return R_RESET_STATUS;
      A_PAGE_LINES:    return R_PAGE_LINES;
      A_LINE_PIXELS:   return R_LINE_PIXELS;
      A_NCO_INCREMENT: return R_NCO_INCREMENT;
      A_BD_MIN:        return R_BD_MIN;
      A_BD_MAX:        return R_BD_MAX;
      A_ZONE_PIXELS:   return R_ZONE_PIXELS;
      default: ;
    endcase
    index = int'(address[3:2]);
    case (address[11:4])
      8'h03: return R_FACET_COUNT;
      8'h04: return R_UNDERRUN_PIXELS;
      8'h05: return R_LINE_UNDERRUNS;
      8'h06: return R_DISCARDED_PIXELS;
      8'h08: return R_BEAM_CONSTANT;
      8'h09: return R_BEAM_START_DELAY;
      default: ;
    endcase
    if (address >= A_PULSE_CODE && address < A_PULSE_CODE + 12'h040) begin
      index = int'(address - A_PULSE_CODE) / 4;
      return R_PULSE_CODE;
    end
    if (address >= A_LINEARITY && address < A_LINEARITY + 12'h040) begin
      index = int'(address - A_LINEARITY) / 4;
      return R_LINEARITY;
    end
    if (address >= A_FACET && address < A_FACET + 12'h040) begin
      index = int'(address - A_FACET) / 8;
      return address[2] ? R_FACET1 : R_FACET0;
    end
    if (address >= A_THRESHOLD && address < A_THRESHOLD + 12'h100) begin
      index = int'(address - A_THRESHOLD) / 4;
      return R_THRESHOLD;
    end
    if (address >= A_PROFILE && int'(address) < int'(A_PROFILE) + 8 * segments) begin
      index = int'(address - A_PROFILE) / 8;
      return address[2] ? R_PROFILE1 : R_PROFILE0;
    end
    index = 0;
    return R_HOLE;
  endfunction

  function automatic bit core_owned(reg_kind_t kind);
    return kind inside {R_STATUS, R_ERROR, R_FACET_COUNT, R_UNDERRUN_PIXELS,
                        R_LINE_UNDERRUNS, R_DISCARDED_PIXELS};
  endfunction

  function automatic bit read_only(reg_kind_t kind);
    return kind inside {R_ID, R_STATUS, R_RESET_STATUS, R_UNDERRUN_PIXELS,
                        R_LINE_UNDERRUNS, R_DISCARDED_PIXELS};
  endfunction

  function automatic logic [31:0] field_mask(reg_kind_t kind);
    case (kind)
      R_CTRL:             return 32'h0000_0071;
      R_IRQ_ENABLE:       return 32'h0FFF_FFFF;
      R_PAGE_LINES:       return 32'h0000_FFFF;
      R_LINE_PIXELS:      return 32'h0000_1FFF;
      R_NCO_INCREMENT:    return 32'h01FF_FFFF;
      R_BD_MIN:           return 32'h000F_FFFF;
      R_BD_MAX:           return 32'h000F_FFFF;
      R_ZONE_PIXELS:      return 32'h0000_1FFF;
      R_FACET_COUNT:      return 32'h0000_0007;
      R_BEAM_CONSTANT:    return 32'h003F_FFFF;
      R_BEAM_START_DELAY: return 32'h0000_FFFF;
      R_FACET0:           return 32'h0000_FFFF;
      R_FACET1:           return 32'h00FF_FFFF;
      R_PROFILE0:         return 32'h003F_FFFF;
      R_PROFILE1:         return 32'h1FFF_FFFF;
      default:            return 32'hFFFF_FFFF;
    endcase
  endfunction

  // ==========================================================================
  // Correction equations
  // ==========================================================================

  function automatic int sext(logic [31:0] value, int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  function automatic int sat22(int value);
    if (value > 2097151) return 2097151;
    if (value < -2097152) return -2097152;
    return value;
  endfunction

  // Beam offset o(c), saturated to 0 .. 2^18 - 1
  function automatic int beam_offset(int profile, int constant, output bit clipped);
    int sum;
    sum = profile + constant;
    clipped = 1'b0;
    if (sum < 0) begin
      clipped = 1'b1;
      return 0;
    end
    if (sum > 262143) begin
      clipped = 1'b1;
      return 262143;
    end
    return sum;
  endfunction

  // Line select r(c) = n(c) + d(c)
  function automatic int line_select(int offset, int threshold);
    int n;
    int f;
    n = (offset >> 16) & 3;
    f = (offset >> 8) & 255;
    return n + ((f > threshold) ? 1 : 0);
  endfunction

  function automatic longint nco_increment(logic [31:0] base, logic [23:0] trim, logic [15:0] linearity);
    longint value;
    value = longint'(base[24:0]) + longint'(sext(32'(trim), 24)) + longint'(sext(32'(linearity), 16));
    if (value < 0) value = 0;
    if (value > 64'd16777216) value = 64'd16777216;
    return value;
  endfunction

  // ==========================================================================
  // Stimulus patterns
  // ==========================================================================

  // 16 x 16 ordered dither matrix
  function automatic logic [7:0] bayer(int row, int column);
    logic [3:0] r;
    logic [3:0] x;
    logic [7:0] value;
    r = 4'(row);
    x = 4'(row) ^ 4'(column);
    value = '0;
    for (int k = 0; k < 4; k++) begin
      value[2 * k + 1] = x[3 - k];
      value[2 * k]     = r[3 - k];
    end
    return value;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value ^ (value >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] pixel_word(int seed, int line, int word);
    return mix32(32'(seed) * 32'h9E37_79B9 + 32'(line) * 32'h0001_0003 + 32'(word) * 32'h27D4_EB2F);
  endfunction

  // Pixel x of word w in line l is 1 + (l + w + x) mod 3, so lines next to
  // each other differ in every pixel and none is white.
  function automatic logic [31:0] stripe_word(int line, int word);
    logic [31:0] value;
    for (int x = 0; x < 16; x++)
      value[2 * x +: 2] = 2'(1 + (line + word + x) % 3);
    return value;
  endfunction

  // Every code is nonzero and distinct, so a code of 0 marks an underrun.
  function automatic logic [7:0] pulse_code_of(int index, int key);
    logic [5:0] permuted;
    permuted = 6'(index) ^ 6'(key);
    return {permuted, ^permuted, 1'b1};
  endfunction

endpackage
