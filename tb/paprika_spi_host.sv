`timescale 1ns/1ps

module paprika_spi_host (
  output logic spi_clk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  realtime half_period = 50.0;   // 10 MHz
  realtime gap = 100.0;          // spi_cs_n high between frames
  realtime jitter = 0.0;         // random extra gap, up to this much
  realtime last_rise = -1.0e6;
  int      miso_errors;
  bit      busy;

  initial begin
    spi_clk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // LOCK
  task automatic acquire();
    while (busy)
      @(negedge busy);
    busy = 1'b1;
  endtask

  task automatic release_bus();
    busy = 1'b0;
  endtask

  // FRAME
  // Sends the top `count` bits of `bits` and samples spi_miso at every rising edge. The frame
  // starts no earlier than `start`, and never before the gap since the last frame has passed.
  task automatic frame(input logic [63:0] bits, input int count, input realtime start,
                       output logic [63:0] sampled);
    realtime ready;
    ready = last_rise + gap;
    if (jitter > 0.0)
      ready = ready + jitter * real'($urandom_range(0, 1000)) / 1000.0;
    if (start > ready)
      ready = start;
    if (ready > $realtime)
      #(ready - $realtime);
    sampled = '0;
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      spi_mosi = bits[63 - bit_index];
      #(half_period);
      spi_clk = 1'b1;
      sampled = {sampled[62:0], spi_miso};
      #(half_period);
      spi_clk = 1'b0;
    end
    #(half_period);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_rise = $realtime;
  endtask

  // Time from the fall of spi_cs_n to the last rising edge of a frame of `count` bits.
  function automatic realtime last_edge_offset(int count);
    return (2 * count - 1) * half_period;
  endfunction

  // ACCESSES
  task automatic write(input logic [14:0] address, input logic [31:0] data);
    write_at(address, data, 0.0);
  endtask

  // Starts the write so that its 48th rising edge falls at `edge_time`, or as soon as possible
  // when that time has passed.
  task automatic write_at(input logic [14:0] address, input logic [31:0] data,
                          input realtime edge_time);
    logic [63:0] sampled;
    acquire();
    frame({1'b0, address, data, 16'h0000}, 48, edge_time - last_edge_offset(48), sampled);
    if (sampled[47:0] != '0)
      miso_errors++;
    release_bus();
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] data);
    logic [63:0] sampled;
    acquire();
    frame({1'b1, address, 8'h00, 32'h0000_0000, 8'h00}, 56, 0.0, sampled);
    if (sampled[55:32] != '0)
      miso_errors++;
    data = sampled[31:0];
    release_bus();
  endtask

  // A frame of any length and content, for frames cut short or run long.
  task automatic raw(input logic [63:0] bits, input int count, output logic [63:0] sampled);
    acquire();
    frame(bits, count, 0.0, sampled);
    release_bus();
  endtask

endmodule
