// Register map, case-file layout and APB result type of the cdr_top testbench
`timescale 1ns/1ps

package cdr_top_tb_pkg;

  // Address spaces
  localparam logic [15:0] TILE_SPACE = 16'h8000;
  localparam logic [15:0] BROADCAST_SPACE = 16'hC000;
  localparam int TILES = 16;

  function automatic logic [15:0] top_address(int index);
    return 16'(index << 2);
  endfunction

  function automatic logic [15:0] tile_address(int tile, int index);
    return TILE_SPACE | 16'(tile << 10) | 16'(index << 2);
  endfunction

  function automatic logic [15:0] broadcast_address(int index);
    return BROADCAST_SPACE | 16'(index << 2);
  endfunction

  // Top registers
  localparam int ID = 'h00;
  localparam int CONFIG = 'h01;
  localparam int LOOP_CTRL = 'h02;
  localparam int LOOP_PHASE = 'h03;
  localparam int LOOP_INTEGRATOR = 'h04;
  localparam int TOP_REGISTERS = 5;
  localparam logic [31:0] ID_VALUE = 32'h4E42_4344;
  localparam logic [7:0] METAL_REVISION = 8'h00;

  function automatic logic [31:0] top_mask(int index);
    case (index)
      LOOP_CTRL:       return 32'h0000_01FF;
      LOOP_PHASE:      return 32'h0000_FFFF;
      LOOP_INTEGRATOR: return 32'h00FF_FFFF;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] top_reset(int index, int classes);
    case (index)
      ID:        return ID_VALUE;
      CONFIG:    return {8'h0, METAL_REVISION, 8'(classes), 8'(TILES)};
      LOOP_CTRL: return 32'h004;
      default:   return 32'h0;
    endcase
  endfunction

  function automatic string top_name(int index);
    case (index)
      ID:              return "id";
      CONFIG:          return "config";
      LOOP_CTRL:       return "loop_ctrl";
      LOOP_PHASE:      return "loop_phase";
      LOOP_INTEGRATOR: return "loop_integrator";
      default:         return $sformatf("top index 0x%02h", index);
    endcase
  endfunction

  // Tile registers
  localparam int THR0 = 0;
  localparam int THR1 = 1;
  localparam int THR2 = 2;
  localparam int GAIN = 3;
  localparam int DATA_OFFSET = 4;
  localparam int EDGE_OFFSET = 5;
  localparam int TAP = 6;
  localparam int ADAPT_CTRL = 'h20;
  localparam int REF_LEVEL = 'h21;
  localparam int CLASS_MAP0 = 'h22;
  localparam int CLASS_MAP1 = 'h23;
  localparam int CLASS_ENABLE = 'h24;
  localparam int CLASS_LEVEL = 'h25;
  localparam int STATS_CTRL = 'h26;
  localparam int REVISION = 'h27;
  localparam int COUNT_BASE = 'h80;
  localparam int MAX_CLASSES = 12;

  function automatic int accumulator_index(int phase, int field);
    return 8 * phase + field;
  endfunction

  function automatic int count_index(int phase, int class_number, int outcome);
    return COUNT_BASE + 32 * phase + 2 * class_number + outcome;
  endfunction

  function automatic bit is_count(int index);
    return index >= COUNT_BASE && index <= 'hFF;
  endfunction

  function automatic bit tile_mapped(int index, int classes);
    if (index < 'h20) return (index % 8) != 7;
    if (index <= REVISION) return 1;
    if (is_count(index)) return ((index - COUNT_BASE) % 32) < 2 * classes;
    return 0;
  endfunction

  function automatic bit tile_writable(int index, int classes);
    return tile_mapped(index, classes) && index != REVISION;
  endfunction

  function automatic logic [31:0] tile_mask(int index, int classes);
    if (index < 'h20) return 32'h0000_FFFF;
    if (is_count(index)) return 32'h000F_FFFF;
    case (index)
      ADAPT_CTRL:   return 32'h0000_071F;
      REF_LEVEL:    return 32'h0000_00FF;
      CLASS_MAP0:   return 32'hFFFF_FFFF;
      CLASS_MAP1:   return 32'h0000_FFFF;
      CLASS_ENABLE: return 32'((64'd1 << classes) - 1);
      CLASS_LEVEL:  return 32'((64'd1 << (2 * classes)) - 1);
      STATS_CTRL:   return 32'h0000_0001;
      default:      return 32'h0;
    endcase
  endfunction

  // Every class crosses the middle threshold except 4 (thr0) and 5 (thr2)
  function automatic logic [31:0] class_level_reset(int classes);
    logic [31:0] value = '0;
    for (int c = 0; c < classes; c++) begin
      logic [1:0] level = (c == 4) ? 2'd0 : (c == 5) ? 2'd2 : 2'd1;
      value |= 32'(level) << (2 * c);
    end
    return value;
  endfunction

  function automatic logic [31:0] tile_reset(int index, int classes);
    if (index < 'h20) begin
      case (index % 8)
        THR0:    return 32'hD800;
        THR2:    return 32'h2800;
        GAIN:    return 32'h4000;
        default: return 32'h0;
      endcase
    end
    case (index)
      ADAPT_CTRL:   return 32'h31F;
      REF_LEVEL:    return 32'h14;
      CLASS_MAP0:   return 32'h1670_4264;
      CLASS_MAP1:   return 32'h5735;
      CLASS_ENABLE: return 32'h00F & tile_mask(CLASS_ENABLE, classes);
      CLASS_LEVEL:  return class_level_reset(classes);
      STATS_CTRL:   return 32'h1;
      REVISION:     return {24'h0, METAL_REVISION};
      default:      return 32'h0;
    endcase
  endfunction

  function automatic string tile_name(int index);
    string fields[7] = '{"thr0", "thr1", "thr2", "gain", "data_offset", "edge_offset", "tap"};
    if (index < 'h20 && index % 8 != 7) return $sformatf("%s p%0d", fields[index % 8], index / 8);
    if (is_count(index)) begin
      int offset = index - COUNT_BASE;
      return $sformatf("count p%0d c%0d %s", offset / 32, (offset % 32) / 2,
                       (offset % 2 != 0) ? "late" : "early");
    end
    case (index)
      ADAPT_CTRL:   return "adapt_ctrl";
      REF_LEVEL:    return "ref_level";
      CLASS_MAP0:   return "class_map0";
      CLASS_MAP1:   return "class_map1";
      CLASS_ENABLE: return "class_enable";
      CLASS_LEVEL:  return "class_level";
      STATS_CTRL:   return "stats_ctrl";
      REVISION:     return "revision";
      default:      return $sformatf("tile index 0x%02h", index);
    endcase
  endfunction

  // Case files
  localparam int STREAM_DIGITS = 225;
  localparam int EXPECT_DIGITS = 35;
  localparam int OPS_DIGITS = 40;
  localparam int INFO_DIGITS = 8;

  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] kind;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] aux;
  } op_t;

  localparam logic [31:0] SETUP_CYCLE = 32'hFFFF_FFFF;
  localparam logic [31:0] FINAL_CYCLE = 32'hFFFF_FFFE;
  localparam int KIND_END = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ_MASKED = 2;
  localparam int KIND_READ_RANGE = 3;

  // An in-stream access must complete this many stream edges after its cycle
  localparam int STREAM_ACCESS_EDGES = 184;

  typedef struct packed {
    logic [31:0] data;
    bit          slverr;
    bit          responded;
    bit          aborted;
    longint      setup_ps;
    longint      sample_ps;
    longint      done_ps;
    longint      done_edge;
    int          wait_cycles;
  } apb_result_t;

endpackage
