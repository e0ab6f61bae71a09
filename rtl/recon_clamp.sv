// Pixel from a transform output that already carries the rounding offset.
module recon_clamp (
  input  logic [13:0] sample,             // transform output shifted right by 4
  output logic [11:0] pixel
);

  always_comb begin
    if (sample[13]) begin
      pixel = '0;
    end else if (sample[12]) begin
      pixel = '1;
    end else begin
      pixel = sample[11:0];
    end
  end

endmodule
