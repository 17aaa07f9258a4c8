// DSP half of the register crossing and master of the register bus. Each synchronized request starts
// one access, and no other is taken until it ends. Top registers are read or written on the next edge,
// while a tile access goes out through a register per group of four tiles and comes back through a
// registered OR per group, at a fixed latency. After either, we hold the read data and status and
// raise the acknowledge.
module top_reg_bridge #(
  parameter int TRANSITION_CLASSES = 8
) (
  input  logic              dsp_clk,
  input  logic              reset_stage2,
  output logic              dsp_reset,
  input  logic              request,
  input  logic              held_write,
  input  logic              held_top,
  input  logic              held_broadcast,
  input  logic [3:0]        held_tile,
  input  logic [7:0]        held_index,
  input  logic [31:0]       held_wdata,
  output logic              acknowledge,
  output logic              status_error,
  output logic [31:0]       read_data,
  output logic [15:0]       tile_select,
  output logic [3:0]        group_write,
  output logic [3:0][7:0]   group_index,
  output logic [3:0][31:0]  group_wdata,
  input  logic [15:0][31:0] tile_rdata,
  output logic              ctrl_write,
  output logic              phase_write,
  output logic              integrator_write,
  output logic [23:0]       top_wdata,
  input  logic [8:0]        loop_ctrl,
  input  logic [15:0]       loop_phase,
  input  logic [23:0]       loop_integrator
);

  // Top register indices
  localparam logic [7:0] INDEX_ID              = 8'h00;
  localparam logic [7:0] INDEX_CONFIG          = 8'h01;
  localparam logic [7:0] INDEX_LOOP_CTRL       = 8'h02;
  localparam logic [7:0] INDEX_LOOP_PHASE      = 8'h03;
  localparam logic [7:0] INDEX_LOOP_INTEGRATOR = 8'h04;

  localparam logic [31:0] ID_VALUE = 32'h4E424344;

  // A tile's answer reaches the group OR four edges after the start (group register, tile input
  // register, tile read data, group OR)
  localparam logic [2:0] TILE_RETURN = 3'd4;

  // Third reset stage, kept apart from the other units' copies
  logic reset;

  (* keep *) always_ff @(posedge dsp_clk) begin
    reset <= reset_stage2;
  end

  assign dsp_reset = reset;

  // Request synchronizer
  logic request_sync;

  cdr_sync #(.WIDTH(1)) u_sync_request (
    .clk      (dsp_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Access sequence
  logic       busy;
  logic       abandoned;
  logic [2:0] remaining;
  logic       start;
  logic       finish;

  assign start  = request_sync && !busy && !acknowledge && !reset;
  assign finish = busy && (remaining == 3'd0);

  // Bus request registers, loaded at the start
  logic        access_top;
  logic        access_write;
  logic [7:0]  access_index;
  logic [31:0] access_wdata;
  logic        top_strobe;
  logic [15:0] tile_strobe;

  always_ff @(posedge dsp_clk) begin
    if (start) begin
      access_top   <= held_top;
      access_write <= held_write;
      access_index <= held_index;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      top_strobe  <= 1'b0;
      tile_strobe <= 16'd0;
    end else begin
      top_strobe  <= start && held_top;
      tile_strobe <= '0;
      if (start && !held_top && held_broadcast) begin
        tile_strobe <= '1;
      end else if (start && !held_top) begin
        tile_strobe[held_tile] <= 1'b1;
      end
    end
  end

  // Metal revision
  logic [7:0] revision;

  cdr_revision u_metal_revision (
    .value (revision)
  );

  // Top registers, written and read on the edge after the start
  logic [31:0] top_rdata;

  assign ctrl_write       = top_strobe && access_write && (access_index == INDEX_LOOP_CTRL);
  assign phase_write      = top_strobe && access_write && (access_index == INDEX_LOOP_PHASE);
  assign integrator_write = top_strobe && access_write && (access_index == INDEX_LOOP_INTEGRATOR);
  assign top_wdata        = access_wdata[23:0];

  always_comb begin
    case (access_index)
      INDEX_ID:              top_rdata = ID_VALUE;
      INDEX_CONFIG:          top_rdata = {8'd0, revision, 8'(TRANSITION_CLASSES), 8'd16};
      INDEX_LOOP_CTRL:       top_rdata = {23'd0, loop_ctrl};
      INDEX_LOOP_PHASE:      top_rdata = {16'd0, loop_phase};
      INDEX_LOOP_INTEGRATOR: top_rdata = {8'd0, loop_integrator};
      default:               top_rdata = 32'd0;
    endcase
  end

  // Group fan-out and read-back
  logic [31:0] group_rdata [4];
  logic [31:0] tile_return;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0] select;

    always_ff @(posedge dsp_clk) begin
      if (reset) begin
        select <= 4'd0;
      end else begin
        select <= tile_strobe[4*g +: 4];
      end
    end

    // The four groups load the same fields and are kept from merging, so that each copy drives only
    // its own four tiles.
    (* keep *) always_ff @(posedge dsp_clk) begin
      group_write[g] <= access_write;
      group_index[g] <= access_index;
      group_wdata[g] <= access_wdata;
    end

    always_ff @(posedge dsp_clk) begin
      group_rdata[g] <= tile_rdata[4*g] | tile_rdata[4*g+1] | tile_rdata[4*g+2] | tile_rdata[4*g+3];
    end

    assign tile_select[4*g +: 4] = select;
  end

  assign tile_return = group_rdata[0] | group_rdata[1] | group_rdata[2] | group_rdata[3];

  // Sequence and acknowledge
  // In reset the acknowledge follows the request with an error status and nothing is performed. A
  // request that falls during an access is finished without an acknowledge before the next is taken.
  always_ff @(posedge dsp_clk) begin
    if (reset) begin
      busy         <= 1'b0;
      abandoned    <= 1'b0;
      acknowledge  <= request_sync;
      status_error <= 1'b1;
    end else if (start) begin
      busy      <= 1'b1;
      remaining <= held_top ? 3'd0 : TILE_RETURN;
    end else if (finish) begin
      busy      <= 1'b0;
      abandoned <= 1'b0;
      if (request_sync && !abandoned) begin
        acknowledge  <= 1'b1;
        status_error <= 1'b0;
      end
    end else if (busy) begin
      remaining <= remaining - 3'd1;
      if (!request_sync) begin
        abandoned <= 1'b1;
      end
    end else if (acknowledge && !request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Held read data
  // This register has no reset. A DSP reset just after a read then leaves the APB side either the
  // true value or, once the status has turned to error, PSLVERR.
  always_ff @(posedge dsp_clk) begin
    if (finish && !reset) begin
      read_data <= access_top ? top_rdata : tile_return;
    end
  end

endmodule
