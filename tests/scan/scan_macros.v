// MACROS
// The SRAMs and the sensor are empty, so their outputs float; no chain passes through them.
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule

module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule

module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in);
endmodule

module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in);
endmodule

module thermal_sensor (input clk, input en, input sel, output [9:0] code, output valid);
endmodule
