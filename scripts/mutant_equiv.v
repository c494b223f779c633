// a paired register: both copies read the unchanged design's value, and the mutated
// copy's own register must hold the same value in every cycle
module \$equiv (A, B, Y);
  input A;
  input B;
  output Y;

  assign Y = A;

  \$assert check (.A(A == B), .EN(1'b1));
endmodule
