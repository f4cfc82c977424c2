module cde_regfile_32x46 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wmask,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  fakeregfile_32x46 u_bank (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
