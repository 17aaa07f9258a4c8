// APB3 slave in the apb_pclk domain, the APB half of the register crossing. An access that addresses
// nothing, or that starts while the DSP side is seen in reset, ends at once with PSLVERR. Any other
// access is held in registers while a level request crosses to the DSP half, and ends only on the
// synchronized acknowledge, with the DSP half's held read data and status.
module top_apb_regs #(
  parameter int TRANSITION_CLASSES = 8
) (
  input  logic        apb_pclk,
  input  logic        apb_reset,
  input  logic [15:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        held_write,
  output logic        held_top,
  output logic        held_broadcast,
  output logic [3:0]  held_tile,
  output logic [7:0]  held_index,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic        status_error,
  input  logic [31:0] read_data,
  input  logic        dsp_reset
);

  // Tile register map
  localparam logic [7:0] TILE_REVISION = 8'h27;

  function automatic logic tile_index_mapped(input logic [7:0] index);
    logic mapped;
    if (index[7]) begin
      mapped = 32'(index[4:1]) < TRANSITION_CLASSES;
    end else if (index < 8'h27) begin
      mapped = index[2:0] != 3'd7;
    end else begin
      mapped = index == TILE_REVISION;
    end
    return mapped;
  endfunction

  // Address decode
  logic [7:0] index;
  logic       top_space;
  logic       broadcast;
  logic       read_only_write;
  logic       address_error;

  assign index           = apb_paddr[9:2];
  assign top_space       = !apb_paddr[15];
  assign broadcast       = apb_paddr[15] && apb_paddr[14];
  assign read_only_write = apb_pwrite && (index == TILE_REVISION);

  always_comb begin
    if (top_space) begin
      address_error = (apb_paddr[14:10] != 5'd0) || (index > 8'h04) || (apb_pwrite && index <= 8'h01);
    end else if (broadcast) begin
      address_error = !apb_pwrite || !tile_index_mapped(index) || read_only_write;
    end else begin
      address_error = !tile_index_mapped(index) || read_only_write;
    end
  end

  // Crossing synchronizers
  logic acknowledge_sync;
  logic dsp_reset_sync;

  cdr_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk      (apb_pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  cdr_sync #(.WIDTH(1)) u_sync_dsp_reset_level (
    .clk      (apb_pclk),
    .async_in (dsp_reset),
    .sync_out (dsp_reset_sync)
  );

  // Access state
  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    SAMPLE,
    RESPOND
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       response_error;
  logic       start;

  // No request is raised for three cycles after a reset. The DSP half may have raised an acknowledge
  // for the old request just before it saw the request fall, and that acknowledge must be gone from the
  // synchronizer before a new request waits for one. Three cycles are enough for any dsp_clk faster
  // than apb_pclk.
  assign start = (state == IDLE) && apb_psel && !acknowledge_sync && (settle == 2'd0);

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      state       <= IDLE;
      settle      <= 2'd3;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      case (state)
        IDLE: begin
          if (start && (address_error || dsp_reset_sync)) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
            state       <= RESPOND;
          end else if (start) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        // The status is sampled once, a cycle before it is used, because a DSP reset can turn it to
        // error while the acknowledge is high. PRDATA and PSLVERR then always agree.
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request        <= 1'b0;
            response_error <= status_error;
            state          <= SAMPLE;
          end
        end

        SAMPLE: begin
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata  <= (response_error || held_write) ? 32'd0 : read_data;
          state       <= RESPOND;
        end

        RESPOND: begin
          if (apb_penable) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Held access
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      held_write     <= apb_pwrite;
      held_top       <= top_space;
      held_broadcast <= broadcast;
      held_tile      <= apb_paddr[13:10];
      held_index     <= index;
      held_wdata     <= apb_pwdata;
    end
  end

endmodule
