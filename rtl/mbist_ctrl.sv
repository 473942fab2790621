// March C- controller that tests the nine SRAMs through their BIST ports in three groups.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       set_core_reset,
  output logic       busy,
  output logic [8:0] done,
  output logic [8:0] fail,
  output logic       finished,
  output logic [8:0] bist_en,
  output logic [8:0] bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic [8:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } phase_t;

  phase_t     phase;
  logic [1:0] group;
  logic [2:0] count;
  logic [2:0] element;    // March C- element of the operation on the pins
  logic       second;     // write half of a read-write element
  logic       read_value; // value the current element reads
  logic       read_delay;
  logic       expect_delay;

  // GROUP DECODE
  logic [8:0] group_mask;
  logic [8:0] next_group_mask;

  always_comb begin
    case (group)
      2'd0:    group_mask = 9'b000_000_111;
      2'd1:    group_mask = 9'b000_111_000;
      default: group_mask = 9'b111_000_000;
    endcase
  end

  always_comb begin
    case (group)
      2'd0:    next_group_mask = 9'b000_111_000;
      default: next_group_mask = 9'b111_000_000;
    endcase
  end

  // NEXT MARCH OPERATION
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0.
  logic       paired;
  logic       down;
  logic       last_address;
  logic       last_operation;
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_address;
  logic       next_write;
  logic       next_read_value;

  assign paired         = (element != 3'd0) && (element != 3'd5);
  assign down           = element >= 3'd3;
  assign last_address   = down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign last_operation = (element == 3'd5) && (bist_addr == 8'd0);

  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    next_address = bist_addr;
    if (paired && !second) begin
      next_second = 1'b1;
    end else if (last_address) begin
      next_element = element + 3'd1;
      next_address = (next_element >= 3'd3) ? 8'd255 : 8'd0;
    end else if (down) begin
      next_address = bist_addr - 8'd1;
    end else begin
      next_address = bist_addr + 8'd1;
    end
  end

  assign next_write      = (next_element == 3'd0) || ((next_element != 3'd5) && next_second);
  assign next_read_value = (next_element == 3'd2) || (next_element == 3'd4);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= IDLE;
      group          <= 2'd0;
      count          <= 3'd0;
      element        <= 3'd0;
      second         <= 1'b0;
      read_value     <= 1'b0;
      set_core_reset <= 1'b0;
      busy           <= 1'b0;
      done           <= '0;
      fail           <= '0;
      finished       <= 1'b0;
      bist_en        <= '0;
      bist_men       <= '0;
      bist_wen       <= 1'b0;
      bist_ren       <= 1'b0;
      bist_addr      <= 8'd0;
      bist_data      <= 1'b0;
      bist_clear     <= 1'b0;
    end else begin
      set_core_reset <= 1'b0;
      finished       <= 1'b0;
      bist_clear     <= 1'b0;
      if (count != 3'd0) begin
        count <= count - 3'd1;
      end
      case (phase)
        // An idle controller drives every select low, so an upset of bist_en lasts one cycle.
        IDLE: begin
          bist_en <= '0;
          if (start) begin
            phase          <= SETTLE;
            count          <= 3'd3;
            group          <= 2'd0;
            set_core_reset <= 1'b1;
            bist_clear     <= 1'b1;
            busy           <= 1'b1;
            done           <= '0;
            fail           <= '0;
          end
        end

        // wait for the datapath reset to silence the functional ports
        SETTLE: begin
          if (count == 3'd0) begin
            phase   <= ENTER;
            count   <= 3'd1;
            bist_en <= group_mask;
          end
        end

        ENTER: begin
          if (count == 3'd0) begin
            phase      <= MARCH;
            element    <= 3'd0;
            second     <= 1'b0;
            read_value <= 1'b0;
            bist_men   <= group_mask;
            bist_wen   <= 1'b1;
            bist_ren   <= 1'b0;
            bist_addr  <= 8'd0;
            bist_data  <= 1'b0;
          end
        end

        MARCH: begin
          if (last_operation) begin
            phase    <= DRAIN;
            count    <= 3'd1;
            bist_men <= '0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            element    <= next_element;
            second     <= next_second;
            read_value <= next_read_value;
            bist_wen   <= next_write;
            bist_ren   <= !next_write;
            bist_addr  <= next_address;
            bist_data  <= !next_read_value && (next_element != 3'd0);
          end
        end

        // the last read is compared while bist_en is still high
        DRAIN: begin
          if (count == 3'd0) begin
            phase   <= LEAVE;
            count   <= 3'd3;
            bist_en <= '0;
          end
        end

        // The last compare lands in bist_fail two cycles after bist_en falls, behind the
        // wrappers' command register and two-stage compare, and is read two cycles later.
        LEAVE: begin
          if (count == 3'd0) begin
            done <= done | group_mask;
            fail <= fail | (group_mask & bist_fail);
            if (group == 2'd2) begin
              phase    <= IDLE;
              busy     <= 1'b0;
              finished <= 1'b1;
            end else begin
              phase   <= ENTER;
              count   <= 3'd1;
              group   <= group + 2'd1;
              bist_en <= next_group_mask;
            end
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // READ COMPARE TIMING
  // Check and expect leave two cycles after the read and pass the wrappers' command register
  // with it, so they meet the read data in the wrapper's output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay   <= 1'b0;
      expect_delay <= 1'b0;
      bist_check   <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      read_delay   <= (|bist_men) && bist_ren;
      expect_delay <= read_value;
      bist_check   <= read_delay;
      bist_expect  <= expect_delay;
    end
  end

endmodule
