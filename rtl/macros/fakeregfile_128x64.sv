module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic        read_spoilt;
  logic [6:0]  read_address;
  logic [6:0]  spoilt_address;
  realtime     read_time;
  realtime     spoilt_time;

  initial begin
    read_time = -1.0;
    spoilt_time = -1.0;
  end

  // A write of the word that the read port is given at the write edge spoils that read, which
  // returns X. Without delays the divided write clock can rise before or after the read clock's
  // registers move, so the spoilt read is the one taken at this instant, if it has already been
  // taken with that address, or else the next one.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (ren_in && raddr_in == waddr_in) begin
        spoilt_time = $realtime;
        spoilt_address = waddr_in;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      read_spoilt <= spoilt_time >= 0.0 && spoilt_address == raddr_in && spoilt_time > read_time;
      read_time = $realtime;
      read_address = raddr_in;
    end
  end

  // read data holds between reads
  assign rdata_out = (read_spoilt || (spoilt_time == read_time && spoilt_address == read_address)) ? 'x : read_word;

endmodule
