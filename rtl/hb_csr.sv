// AXI4-Lite slave with the status, error and injection registers.
module hb_csr (
  input  logic        clk,             // ctl_clk
  input  logic        rst_n,           // synchronized control reset

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  input  logic [3:0]  event_pending,
  input  logic [63:0] pending_offset,
  input  logic [15:0] corr_count,
  input  logic [15:0] uncorr_count,
  input  logic [15:0] proto_count,
  input  logic        inj_busy,
  output logic [3:0]  event_ack,
  output logic        inj_fire,
  output logic [2:0]  inj_bank,
  output logic [31:0] inj_data,
  output logic [6:0]  inj_check,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h4842_0002;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_FP_OFFSET_LO = 12'h010;
  localparam logic [11:0] ADDR_FP_OFFSET_HI = 12'h014;
  localparam logic [11:0] ADDR_CORR_COUNT = 12'h020;
  localparam logic [11:0] ADDR_UNCORR_COUNT = 12'h024;
  localparam logic [11:0] ADDR_PROTO_COUNT = 12'h028;
  localparam logic [11:0] ADDR_INJ_CTRL = 12'h030;
  localparam logic [11:0] ADDR_INJ_DATA = 12'h034;
  localparam logic [11:0] ADDR_INJ_CHECK = 12'h038;

  logic        write_ready;
  logic        write_take;
  logic        response_valid;
  logic        read_ready;
  logic        read_take;
  logic        read_valid;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [31:0] write_mask;

  logic [3:0]  status;
  logic [3:0]  status_clear;
  logic [3:0]  status_next;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  event_take;
  logic [63:0] fp_offset;
  logic        inj_ctrl_write;

  // WRITE CHANNEL
  // Both readies rise together for one cycle once both valids are seen, so
  // an address is never taken without its data.
  assign write_take = write_ready & csr_awvalid & csr_wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      write_ready <= csr_awvalid & csr_wvalid & ~write_ready & ~response_valid;
      if (write_take) begin
        response_valid <= 1'b1;
      end else if (csr_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  assign read_take = read_ready & csr_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_ready <= csr_arvalid & ~read_ready & ~read_valid;
      if (read_take) begin
        read_valid <= 1'b1;
        read_data <= read_value;
      end else if (csr_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // PORTS
  // The readies and valids also fall with the synchronized reset itself, a
  // cycle before the registers see it, so no transfer meets a reset edge.
  assign csr_awready = write_ready & rst_n;
  assign csr_wready = write_ready & rst_n;
  assign csr_bvalid = response_valid & rst_n;
  assign csr_bresp = 2'b00;
  assign csr_arready = read_ready & rst_n;
  assign csr_rvalid = read_valid & rst_n;
  assign csr_rdata = read_data;
  assign csr_rresp = 2'b00;

  // READ MUX
  // Addresses are decoded in full, so an unaligned address is unlisted.
  always_comb begin
    read_value = '0;
    case (csr_araddr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = {23'd0, inj_busy, 4'd0, status};
      ADDR_IRQ_ENABLE:   read_value = {28'd0, irq_enable};
      ADDR_FP_OFFSET_LO: read_value = fp_offset[31:0];
      ADDR_FP_OFFSET_HI: read_value = fp_offset[63:32];
      ADDR_CORR_COUNT:   read_value = {16'd0, corr_count};
      ADDR_UNCORR_COUNT: read_value = {16'd0, uncorr_count};
      ADDR_PROTO_COUNT:  read_value = {16'd0, proto_count};
      ADDR_INJ_CTRL:     read_value = {23'd0, inj_busy, 5'd0, inj_bank};
      ADDR_INJ_DATA:     read_value = inj_data;
      ADDR_INJ_CHECK:    read_value = {25'd0, inj_check};
      default:           read_value = '0;
    endcase
  end

  // WRITE DECODE
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{csr_wstrb[b]}};
    end
  end

  // STATUS AND EVENTS
  // An event is taken when its pending flag is seen with the ack low. The ack
  // then follows the pending flag, which completes the four-phase handshake.
  assign event_take = event_pending & ~event_ack;

  always_comb begin
    status_clear = '0;
    if (write_take && csr_awaddr == ADDR_STATUS) begin
      status_clear = csr_wdata[3:0] & write_mask[3:0];
    end
  end

  assign status_next = (status & ~status_clear) | event_take;

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_take && csr_awaddr == ADDR_IRQ_ENABLE) begin
      irq_enable_next = (irq_enable & ~write_mask[3:0]) | (csr_wdata[3:0] & write_mask[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_ack <= '0;
      status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      event_ack <= event_pending;
      status <= status_next;
      irq_enable <= irq_enable_next;
      irq <= |(status_next & irq_enable_next);
    end
  end

  // FIRST-POISON OFFSET
  // A clear in the same cycle as the event counts as clear, so the new
  // offset is latched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_offset <= '0;
    end else if (event_take[0] && (!status[0] || status_clear[0])) begin
      fp_offset <= pending_offset;
    end
  end

  // INJECTION
  // The injection registers ignore writes until the injected word is in the
  // macro, so neither the bank under test nor the masks can move under it.
  // inj_fire has fallen and inj_busy has risen before the slave can take
  // another write.
  assign inj_ctrl_write = write_take && csr_awaddr == ADDR_INJ_CTRL && !inj_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_fire <= 1'b0;
      inj_bank <= '0;
      inj_data <= '0;
      inj_check <= '0;
    end else begin
      inj_fire <= inj_ctrl_write & csr_wstrb[1] & csr_wdata[8];
      if (inj_ctrl_write && csr_wstrb[0]) begin
        inj_bank <= csr_wdata[2:0];
      end
      if (write_take && csr_awaddr == ADDR_INJ_DATA && !inj_busy) begin
        inj_data <= (inj_data & ~write_mask) | (csr_wdata & write_mask);
      end
      if (write_take && csr_awaddr == ADDR_INJ_CHECK && !inj_busy && csr_wstrb[0]) begin
        inj_check <= csr_wdata[6:0];
      end
    end
  end

endmodule
