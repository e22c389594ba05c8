// Modulo-3 arithmetic on two-bit residues
package residue_pkg;

  function automatic logic [1:0] residue_add(input logic [1:0] a, input logic [1:0] b);
    return 2'((int'(a) + int'(b)) % 3);
  endfunction

  function automatic logic [1:0] residue_sub(input logic [1:0] a, input logic [1:0] b);
    return 2'((int'(a) + 3 - int'(b)) % 3);
  endfunction

  function automatic logic [1:0] residue_mul(input logic [1:0] a, input logic [1:0] b);
    return 2'((int'(a) * int'(b)) % 3);
  endfunction

  function automatic logic [1:0] residue_negate(input logic [1:0] a);
    return 2'((6 - int'(a)) % 3);
  endfunction

  // Residue of value * 2**shift, since 2 is congruent to -1
  function automatic logic [1:0] residue_scale(input logic [1:0] a, input int shift);
    return (shift % 2 == 1) ? residue_negate(a) : 2'((int'(a)) % 3);
  endfunction

  // Residue of a constant
  function automatic logic [1:0] residue_of(input longint value);
    return 2'(((value % 3) + 3) % 3);
  endfunction

endpackage
