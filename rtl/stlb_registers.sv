// AXI4-Lite slave and register file on axi_clk, with a small clk-side front
// end. Events from the clk domain are summed in clk registers and handed over
// whole at each axi_clk edge, so no event is lost or counted twice; the clk
// side likewise holds the note that an armed error injection was used until
// the next axi_clk edge has cleared the arm bit.
module stlb_registers
  import stlb_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic axi_edge,
  input  logic rst_n,

  // AXI4-Lite slave
  input  logic s_axi_aresetn,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [AXI_DATA_W-1:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [AXI_DATA_W-1:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // status and error injection
  input  logic init_done,
  output logic inject_ready,
  output logic [1:0] inject_target,
  output logic [TAG_WORD_W-1:0] inject_mask,
  output logic [TAG_WORD_W-1:0] inject_mask_east,
  input  logic inject_used_fill,
  input  logic inject_used_reverse,
  input  logic inject_busy,
  output logic [TAG_WORD_W-1:0] fill_mask,
  output logic [TAG_WORD_W-1:0] fill_mask_east,

  // clk-domain events
  input  logic [2*SLICES-1:0] event_corrected,
  input  logic [2*SLICES-1:0] event_uncorrectable,
  input  logic walk_event,
  input  logic shootdown_event,
  input  logic eviction_event
);

  localparam logic [31:0] ID_VALUE = 32'h53544C42;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int COUNTERS = 5;

  // register offsets as word indexes
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_INJECT_CONTROL = 10'h002;
  localparam logic [9:0] ADDRESS_MASK_LOW = 10'h004;
  localparam logic [9:0] ADDRESS_MASK_HIGH = 10'h005;
  localparam logic [9:0] ADDRESS_COUNT_FIRST = 10'h008;
  localparam logic [9:0] ADDRESS_COUNT_LAST = 10'h00C;

  // clk side: events
  logic [2*SLICES-1:0] corrected_seen;
  logic [2*SLICES-1:0] uncorrectable_seen;
  logic [2:0] single_seen;
  logic [COUNTERS-1:0][4:0] event_count;
  logic [COUNTERS-1:0][4:0] pending_events;
  logic inject_pending;
  logic inject_armed;
  logic [TAG_WORD_W/8-1:0] mask_lane_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
      single_seen <= '0;
    end else begin
      corrected_seen <= event_corrected;
      uncorrectable_seen <= event_uncorrectable;
      single_seen <= {eviction_event, shootdown_event, walk_event};
    end
  end

  always_comb begin
    event_count = '0;
    for (int bank = 0; bank < 2 * SLICES; bank++) begin
      event_count[0] = event_count[0] + 5'(corrected_seen[bank]);
      event_count[1] = event_count[1] + 5'(uncorrectable_seen[bank]);
    end
    for (int counter = 2; counter < COUNTERS; counter++) begin
      event_count[counter] = 5'(single_seen[counter-2]);
    end
  end

  // The sums restart in the cycle that ends with an axi_clk edge, because that
  // edge takes what they held before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_events <= '0;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        pending_events[counter] <= (axi_edge ? 5'd0 : pending_events[counter]) + event_count[counter];
      end
    end
  end

  // clk side: injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
    end else begin
      inject_pending <= inject_used_fill || inject_used_reverse || (inject_pending && !axi_edge);
    end
  end

  assign inject_ready = inject_armed && !inject_pending;

  // The slices XOR the mask into a fill's word when they write it, which can be
  // long after the fill took the injection and the arm bit was cleared. The
  // mask is therefore held on the clk side from that edge until the fill is
  // written, against later mask writes and s_axi_aresetn.
  always_ff @(posedge clk) begin
    if (!inject_busy) begin
      fill_mask <= inject_mask;
      fill_mask_east <= inject_mask_east;
    end
  end

  // axi side: slave
  logic axi_reset;
  logic write_held;
  logic [9:0] held_address;
  logic data_held;
  logic [AXI_DATA_W-1:0] held_data;
  logic [3:0] held_strobe;
  logic address_take;
  logic data_take;
  logic write_fire;
  logic [9:0] write_address;
  logic [AXI_DATA_W-1:0] write_data;
  logic [3:0] write_strobe;
  logic write_known;
  logic write_refused;
  logic inject_write;
  logic [AXI_DATA_W-1:0] read_value;
  logic read_known;
  logic active;
  logic [COUNTERS-1:0][AXI_DATA_W-1:0] counter_value;
  logic [COUNTERS-1:0] counter_clear;

  assign axi_reset = !rst_n || !s_axi_aresetn;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // A write takes effect at the edge that takes the later of its address and
  // data, and the next one waits until its response has been taken.
  assign s_axi_awready = active && !write_held && !s_axi_bvalid;
  assign s_axi_wready = active && !data_held && !s_axi_bvalid;
  assign s_axi_arready = active && !s_axi_rvalid;
  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign write_fire = (write_held || address_take) && (data_held || data_take);
  assign write_address = write_held ? held_address : s_axi_awaddr[AXI_ADDR_W-1:2];
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      write_held <= (write_held || address_take) && !write_fire;
      data_held <= (data_held || data_take) && !write_fire;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_known && !write_refused) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      held_address <= s_axi_awaddr[AXI_ADDR_W-1:2];
    end
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rdata <= read_value;
    end
  end

  // axi side: register file; an armed injection locks its registers
  assign inject_write = write_fire && !inject_armed;
  assign write_refused = write_address == ADDRESS_INJECT_CONTROL && write_strobe[0] && write_data[0]
    && write_data[2:1] == 2'd3;
  assign write_known = write_address inside {ADDRESS_ID, ADDRESS_STATUS, ADDRESS_INJECT_CONTROL, ADDRESS_MASK_LOW,
    ADDRESS_MASK_HIGH} || (write_address >= ADDRESS_COUNT_FIRST && write_address <= ADDRESS_COUNT_LAST);

  // Byte lanes of the mask written: lanes 0 to 3 by the low word, 4 to 7 by
  // the high word.
  always_comb begin
    for (int lane = 0; lane < TAG_WORD_W / 8; lane++) begin
      mask_lane_write[lane] = inject_write && write_strobe[lane % 4]
        && write_address == (lane < 4 ? ADDRESS_MASK_LOW : ADDRESS_MASK_HIGH);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      inject_armed <= 1'b0;
      inject_target <= '0;
      inject_mask <= '0;
    end else begin
      if (inject_write && write_address == ADDRESS_INJECT_CONTROL && write_strobe[0] && !write_refused) begin
        inject_armed <= write_data[0];
        inject_target <= write_data[2:1];
      end else if (inject_pending) begin
        inject_armed <= 1'b0;
      end
      for (int lane = 0; lane < TAG_WORD_W / 8; lane++) begin
        if (mask_lane_write[lane]) begin
          inject_mask[8*lane +: 8] <= write_data[8*(lane % 4) +: 8];
        end
      end
    end
  end

  // The east slices' copy of the mask, loaded in the same cycle, so that it
  // can stand beside their pins at the far east end of the die.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      inject_mask_east <= '0;
    end else begin
      for (int lane = 0; lane < TAG_WORD_W / 8; lane++) begin
        if (mask_lane_write[lane]) begin
          inject_mask_east[8*lane +: 8] <= write_data[8*(lane % 4) +: 8];
        end
      end
    end
  end

  // Events taken at a clearing write still count, so none is lost.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    assign counter_clear[counter] = write_fire && write_address == ADDRESS_COUNT_FIRST + 10'(counter);

    always_ff @(posedge axi_clk) begin
      if (axi_reset) begin
        counter_value[counter] <= '0;
      end else begin
        counter_value[counter] <= (counter_clear[counter] ? '0 : counter_value[counter]) + AXI_DATA_W'(pending_events[counter]);
      end
    end
  end

  // read decode
  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (s_axi_araddr[AXI_ADDR_W-1:2])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {30'd0, inject_armed, init_done};
      ADDRESS_INJECT_CONTROL: read_value = {29'd0, inject_target, inject_armed};
      ADDRESS_MASK_LOW: read_value = inject_mask[31:0];
      ADDRESS_MASK_HIGH: read_value = inject_mask[63:32];
      ADDRESS_COUNT_FIRST: read_value = counter_value[0];
      ADDRESS_COUNT_FIRST + 10'd1: read_value = counter_value[1];
      ADDRESS_COUNT_FIRST + 10'd2: read_value = counter_value[2];
      ADDRESS_COUNT_FIRST + 10'd3: read_value = counter_value[3];
      ADDRESS_COUNT_LAST: read_value = counter_value[4];
      default: read_known = 1'b0;
    endcase
  end

endmodule
