// Bank macro model

module fakeram7_256x256 (
   output reg [255:0] rd_out,
   input [7:0] addr_in,
   input we_in,
   input [255:0] wd_in,
   input clk,
   input ce_in
);

   reg [255:0] mem [0:255];

   integer j;

   always @(posedge clk)
   begin
      if (ce_in)
      begin
         // Corrupt the array on an unknown write enable or address
         if ((^we_in === 1'bx) || (^addr_in === 1'bx))
         begin
            for (j = 0; j < 256; j = j + 1)
               mem[j] <= 'x;
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end

         // Read the old contents
         rd_out <= mem[addr_in];
      end
      else
      begin
         rd_out <= 'x;
      end
   end

endmodule
