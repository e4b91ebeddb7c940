// the bond pad is metal alone: its pin is only read, so that a supply pad's constant can sit on it
module bondpad_70x70 (
  input wire pad
);
endmodule
