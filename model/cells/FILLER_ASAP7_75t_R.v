// Filler cell of the ASAP7 library, which has no logic
module FILLER_ASAP7_75t_R;
endmodule
