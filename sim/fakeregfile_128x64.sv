// Simulation model of the 128 x 64 register file

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Write the bits that the mask selects
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Register the read data, which holds while no read is made
  // A read of the entry written at the same edge gives X, because the macro does not
  // define which word it returns.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

`ifdef SGM_MACRO_CHECKS
  // Row buffer access rules, for the testbench in functional mode
  // Every instance is a row buffer of a downward path, with both ports on the array clock.
  // Scan shift moves these pins through pattern data, so the checks are compiled only
  // where the testbench defines SGM_MACRO_CHECKS.
  localparam int QUIET_EDGES = 6;
  localparam int TRAIL_LOW = 5;
  localparam int TRAIL_HIGH = 123;

  bit armed = 1'b0;
  int quiet = 0;
  longint edges = 0;
  longint waiting_reads [$];
  bit wrote_before = 1'b0;
  logic [6:0] written_before = '0;

  // Count the row buffers and their clock edges for the testbench
  initial array_clock_pkg::row_buffers++;

  // The pins mean nothing until the core reset has acted. A core reset holds both enables
  // low for at least seven edges of the running array clock, while in operation a read
  // never waits through more than four quiet edges, so a spell of six quiet edges arms the
  // checks and drops the reads that the reset cut.
  always @(posedge rclk) begin
    bit reading;
    bit writing;
    edges++;
    array_clock_pkg::row_buffer_edges++;
    reading = ren_in === 1'b1;
    writing = wen_in === 1'b1;

    if (armed) begin
      if ($isunknown({ren_in, wen_in})) begin
        $error("%m: ren_in %b wen_in %b unknown after reset", ren_in, wen_in);
      end
      if (reading && writing && raddr_in == waddr_in) begin
        $error("%m: entry %0d read and written at one edge", raddr_in);
      end
      if (writing && wrote_before && waddr_in == written_before) begin
        $error("%m: entry %0d written at two edges in a row", waddr_in);
      end
      if (writing && waiting_reads.size() > 0 && edges - waiting_reads[0] >= TRAIL_LOW) begin
        void'(waiting_reads.pop_front());
      end
      if (reading) begin
        waiting_reads.push_back(edges);
      end
      if (waiting_reads.size() > 0 && edges - waiting_reads[0] > TRAIL_HIGH) begin
        $error("%m: read %0d edges ago has no write within %0d edges, %0d reads waiting",
               edges - waiting_reads[0], TRAIL_HIGH, waiting_reads.size());
        waiting_reads.delete();
      end
    end

    quiet = (ren_in === 1'b0 && wen_in === 1'b0) ? quiet + 1 : 0;
    if (quiet >= QUIET_EDGES) begin
      if (!armed) $display("[%0t] %m: access checks armed", $time);
      armed = 1'b1;
      waiting_reads.delete();
    end
    wrote_before = writing;
    written_before = waddr_in;
  end
`endif

endmodule
