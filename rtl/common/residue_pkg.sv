// Modulo-3 arithmetic on two-bit residues
package residue_pkg;

  // The functions work on the two-bit codes directly, without integer
  // division, so that every use stays a gate or two in synthesis. An input
  // code 3 counts as 0.
  function automatic logic [1:0] residue_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    case (sum)
      3'd1, 3'd4: return 2'd1;
      3'd2, 3'd5: return 2'd2;
      default:    return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] residue_negate(input logic [1:0] a);
    case (a)
      2'd1:    return 2'd2;
      2'd2:    return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] residue_sub(input logic [1:0] a, input logic [1:0] b);
    return residue_add(a, residue_negate(b));
  endfunction

  function automatic logic [1:0] residue_mul(input logic [1:0] a, input logic [1:0] b);
    logic [3:0] product;
    product = {2'b00, a} * {2'b00, b};
    case (product)
      4'd1, 4'd4: return 2'd1;
      4'd2:       return 2'd2;
      default:    return 2'd0;
    endcase
  endfunction

  // Residue of value * 2**shift, since 2 is congruent to -1
  function automatic logic [1:0] residue_scale(input logic [1:0] a, input int shift);
    return (shift % 2 == 1) ? residue_negate(a) : residue_add(a, 2'd0);
  endfunction

  // Residue of a constant, for elaboration only
  function automatic logic [1:0] residue_of(input longint value);
    return 2'(((value % 3) + 3) % 3);
  endfunction

endpackage
