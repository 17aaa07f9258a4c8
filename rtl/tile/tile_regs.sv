// Tile side of the register bus, with the settings registers of the tile.
// The strobe and its fields are registered at edge k. At edge k + 1 a write takes effect in the settings here or
// in the accumulators and counters, and a read loads reg_rdata with the value from before that edge.
// reg_rdata is 0 in every other cycle so that the top can OR the tiles together.
module tile_regs #(
  parameter int TRANSITION_CLASSES = 8
) (
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       reg_select,
  input  logic                                       reg_write,
  input  logic [7:0]                                 reg_index,
  input  logic [31:0]                                reg_wdata,
  output logic [31:0]                                reg_rdata,
  input  logic [3:0][6:0][15:0]                      accumulator,
  input  logic [3:0][2*TRANSITION_CLASSES-1:0][19:0] count,
  output logic [4:0]                                 adapt_enable,
  output logic [2:0]                                 step_shift,
  output logic [7:0]                                 ref_level,
  output logic [11:0][3:0]                           class_map,
  output logic [TRANSITION_CLASSES-1:0]              class_enable,
  output logic [TRANSITION_CLASSES-1:0][1:0]         class_level,
  output logic                                       count_enable,
  output logic                                       accumulator_write,
  output logic                                       counter_write,
  output logic                                       counter_clear,
  output logic [6:0]                                 write_index,
  output logic [19:0]                                write_data
);

  localparam int SLOTS = 2 * TRANSITION_CLASSES;

  // Register indices
  localparam logic [7:0] ADAPT_CTRL   = 8'h20;
  localparam logic [7:0] REF_LEVEL    = 8'h21;
  localparam logic [7:0] CLASS_MAP0   = 8'h22;
  localparam logic [7:0] CLASS_MAP1   = 8'h23;
  localparam logic [7:0] CLASS_ENABLE = 8'h24;
  localparam logic [7:0] CLASS_LEVEL  = 8'h25;
  localparam logic [7:0] STATS_CTRL   = 8'h26;
  localparam logic [7:0] REVISION     = 8'h27;

  // Reset values
  localparam logic [47:0] CLASS_MAP_RESET = 48'h5735_1670_4264;

  function automatic logic [TRANSITION_CLASSES-1:0][1:0] class_level_reset();
    for (int class_index = 0; class_index < TRANSITION_CLASSES; class_index++) begin
      if (class_index == 4) begin
        class_level_reset[class_index] = 2'd0;
      end else if (class_index == 5) begin
        class_level_reset[class_index] = 2'd2;
      end else begin
        class_level_reset[class_index] = 2'd1;
      end
    end
  endfunction

  // Registered access
  logic        bus_strobe;
  logic        bus_write;
  logic [7:0]  bus_index;
  logic [31:0] bus_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_strobe <= 1'b0;
    end else begin
      bus_strobe <= reg_select;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_select) begin
      bus_write <= reg_write;
      bus_index <= reg_index;
      bus_data <= reg_wdata;
    end
  end

  // Decode
  logic write_access;
  logic read_access;
  logic accumulator_hit;
  logic counter_hit;

  assign write_access = bus_strobe & bus_write;
  assign read_access = bus_strobe & ~bus_write;
  assign accumulator_hit = bus_index[7:5] == 3'b000 && bus_index[2:0] != 3'd7;
  assign counter_hit = bus_index[7] && 32'(bus_index[4:0]) < SLOTS;

  assign accumulator_write = write_access & accumulator_hit;
  assign counter_write = write_access & counter_hit;
  assign counter_clear = write_access && bus_index == STATS_CTRL && bus_data[1];
  assign write_index = bus_index[6:0];
  assign write_data = bus_data[19:0];

  // Settings
  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_enable <= 5'h1F;
      step_shift <= 3'd3;
      ref_level <= 8'h14;
      class_map <= CLASS_MAP_RESET;
      class_enable <= TRANSITION_CLASSES'(4'hF);
      class_level <= class_level_reset();
      count_enable <= 1'b1;
    end else if (write_access) begin
      case (bus_index)
        ADAPT_CTRL: begin
          adapt_enable <= bus_data[4:0];
          step_shift <= bus_data[10:8];
        end
        REF_LEVEL:    ref_level <= bus_data[7:0];
        CLASS_MAP0:   class_map[7:0] <= bus_data;
        CLASS_MAP1:   class_map[11:8] <= bus_data[15:0];
        CLASS_ENABLE: class_enable <= bus_data[TRANSITION_CLASSES-1:0];
        CLASS_LEVEL:  class_level <= bus_data[2*TRANSITION_CLASSES-1:0];
        STATS_CTRL:   count_enable <= bus_data[0];
        default: ;
      endcase
    end
  end

  // Metal revision
  logic [7:0] revision;

  cdr_revision metal_revision (
    .value (revision)
  );

  // Read data
  logic [6:0][15:0]                      phase_accumulator;
  logic [2*TRANSITION_CLASSES-1:0][19:0] phase_count;
  logic [15:0]                           accumulator_value;
  logic [19:0]                           count_value;
  logic [31:0]                           class_map_low;
  logic [15:0]                           class_map_high;
  logic [31:0]                           read_value;

  assign phase_accumulator = accumulator[bus_index[4:3]];
  assign phase_count = count[bus_index[6:5]];
  assign accumulator_value = phase_accumulator[bus_index[2:0]];
  assign count_value = phase_count[bus_index[4:0]];
  assign class_map_low = class_map[7:0];
  assign class_map_high = class_map[11:8];

  always_comb begin
    if (accumulator_hit) begin
      read_value = 32'(accumulator_value);
    end else if (counter_hit) begin
      read_value = 32'(count_value);
    end else begin
      case (bus_index)
        ADAPT_CTRL:   read_value = {21'd0, step_shift, 3'd0, adapt_enable};
        REF_LEVEL:    read_value = 32'(ref_level);
        CLASS_MAP0:   read_value = class_map_low;
        CLASS_MAP1:   read_value = 32'(class_map_high);
        CLASS_ENABLE: read_value = 32'(class_enable);
        CLASS_LEVEL:  read_value = 32'(class_level);
        STATS_CTRL:   read_value = 32'(count_enable);
        REVISION:     read_value = 32'(revision);
        default:      read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !read_access) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
