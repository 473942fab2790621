// SPI mode 0 target that passes register requests into the core clock domain.
module spi_target (
  input  logic        clk_spi,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_valid,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  // SHIFTER RESET
  logic chip_select_high;
  logic armed;
  logic shifter_rst_n;

  sync_2ff u_chip_select_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (spi_cs_n),
    .q     (chip_select_high)
  );

  // The shifter stays in reset until spi_cs_n has been seen high after rst_n, so a frame
  // already under way at release is ignored.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (chip_select_high) begin
      armed <= 1'b1;
    end
  end

  assign shifter_rst_n = rst_n & (test_mode | (~spi_cs_n & armed));

  // BIT COUNTER AND SHIFT REGISTER
  logic [5:0]  bit_count;     // rising edges so far, saturates at 63
  logic [31:0] shift_data;
  logic        sending;       // read word on its way out
  logic        last_header;   // this edge takes address bit 0
  logic        last_dummy;    // this edge loads the read word
  logic        last_write;    // this edge takes data bit 0
  logic        last_read;     // this edge takes the last read bit
  logic        frame_read;
  logic        answered;
  logic        request_toggle;
  logic        held_write;
  logic [14:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_sync;
  logic [31:0] response_word;

  assign last_header = (bit_count == 6'd15);
  assign last_dummy  = (bit_count == 6'd23);
  assign last_write  = (bit_count == 6'd47);
  assign last_read   = (bit_count == 6'd55);
  assign frame_read  = ~held_write;
  assign answered    = (ack_sync == request_toggle);

  always_ff @(posedge clk_spi or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      bit_count <= 6'd0;
    end else if (bit_count != 6'd63) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  always_ff @(posedge clk_spi or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      shift_data <= 32'd0;
    end else if (last_dummy && frame_read) begin
      shift_data <= answered ? response_word : 32'd0;
    end else begin
      shift_data <= {shift_data[30:0], spi_mosi};
    end
  end

  always_ff @(posedge clk_spi or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      sending <= 1'b0;
    end else if (last_dummy && frame_read) begin
      sending <= 1'b1;
    end else if (last_read) begin
      sending <= 1'b0;
    end
  end

  logic miso_bit;

  always_ff @(negedge clk_spi or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= sending & shift_data[31];
    end
  end

  // In test mode miso_bit heads a scan chain and changes on the falling shift edge, which the
  // tester's strobe cannot meet, so the pin is held low there.
  assign spi_miso = miso_bit & ~test_mode;

  // HELD REQUEST
  // These flops see rst_n alone, because a reset from spi_cs_n would flip the toggle at every
  // frame end and make a phantom request.
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_addr  <= 15'd0;
    end else if (last_header) begin
      held_write <= ~shift_data[14];
      held_addr  <= {shift_data[13:0], spi_mosi};
    end
  end

  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      held_wdata <= 32'd0;
    end else if (last_write && held_write) begin
      held_wdata <= {shift_data[30:0], spi_mosi};
    end
  end

  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (last_header && shift_data[14]) begin
      request_toggle <= ~request_toggle;
    end else if (last_write && held_write) begin
      request_toggle <= ~request_toggle;
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_toggle;

  sync_2ff u_ack_sync (
    .clk   (clk_spi),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // CORE SIDE REQUEST
  logic request_sync;
  logic request_seen;
  logic request_change;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_change = (request_sync != request_seen);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      req_valid    <= 1'b0;
    end else begin
      request_seen <= request_sync;
      req_valid    <= request_change;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_write <= 1'b0;
      req_addr  <= 15'd0;
      req_wdata <= 32'd0;
    end else if (request_change) begin
      req_write <= held_write;
      req_addr  <= held_addr;
      req_wdata <= held_wdata;
    end
  end

  // CORE SIDE RESPONSE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_word <= 32'd0;
      ack_toggle    <= 1'b0;
    end else if (rsp_valid) begin
      response_word <= rsp_rdata;
      ack_toggle    <= ~ack_toggle;
    end
  end

endmodule
