// Twiddle coefficients for angles 2*pi*i/256, i from 0 to 32
package twiddle_pkg;

  // cos and sin scaled by 2**40 and rounded down. Rounding these to W-1
  // fractional bits gives the same table as rounding the exact values for
  // every W from 17 to 20.
  function automatic longint cosine_scaled(input int index);
    case (index)
      0: return 64'd1099511627776;
      1: return 64'd1099180475430;
      2: return 64'd1098187217867;
      3: return 64'd1096532453388;
      4: return 64'd1094217178761;
      5: return 64'd1091242788620;
      6: return 64'd1087611074629;
      7: return 64'd1083324224394;
      8: return 64'd1078384820154;
      9: return 64'd1072795837223;
      10: return 64'd1066560642193;
      11: return 64'd1059682990914;
      12: return 64'd1052167026225;
      13: return 64'd1044017275463;
      14: return 64'd1035238647732;
      15: return 64'd1025836430950;
      16: return 64'd1015816288660;
      17: return 64'd1005184256622;
      18: return 64'd993946739174;
      19: return 64'd982110505376;
      20: return 64'd969682684933;
      21: return 64'd956670763900;
      22: return 64'd943082580171;
      23: return 64'd928926318760;
      24: return 64'd914210506869;
      25: return 64'd898944008753;
      26: return 64'd883136020380;
      27: return 64'd866796063891;
      28: return 64'd849933981864;
      29: return 64'd832559931388;
      30: return 64'd814684377941;
      31: return 64'd796318089087;
      32: return 64'd777472127993;
      default: return 64'd0;
    endcase
  endfunction

  function automatic longint sine_scaled(input int index);
    case (index)
      0: return 64'd0;
      1: return 64'd26983366120;
      2: return 64'd53950478470;
      3: return 64'd80885093070;
      4: return 64'd107770985513;
      5: return 64'd134591960745;
      6: return 64'd161331862812;
      7: return 64'd187974584598;
      8: return 64'd214504077523;
      9: return 64'd240904361212;
      10: return 64'd267159533122;
      11: return 64'd293253778119;
      12: return 64'd319171378006;
      13: return 64'd344896720989;
      14: return 64'd370414311084;
      15: return 64'd395708777449;
      16: return 64'd420764883642;
      17: return 64'd445567536803;
      18: return 64'd470101796741;
      19: return 64'd494352884935;
      20: return 64'd518306193435;
      21: return 64'd541947293666;
      22: return 64'd565261945111;
      23: return 64'd588236103898;
      24: return 64'd610855931251;
      25: return 64'd633107801832;
      26: return 64'd654978311947;
      27: return 64'd676454287618;
      28: return 64'd697522792520;
      29: return 64'd718171135775;
      30: return 64'd738386879591;
      31: return 64'd758157846761;
      32: return 64'd777472127993;
      default: return 64'd0;
    endcase
  endfunction

  // C[i] = min(floor(cos * 2**(W-1) + 0.5), 2**(W-1) - 1)
  function automatic longint twiddle_cosine(input int index, input int width);
    longint value;
    value = (cosine_scaled(index) + (64'd1 << (40 - width))) >>> (41 - width);
    if (value > (64'd1 << (width - 1)) - 1) begin
      value = (64'd1 << (width - 1)) - 1;
    end
    return value;
  endfunction

  // S[i] = floor(sin * 2**(W-1) + 0.5)
  function automatic longint twiddle_sine(input int index, input int width);
    return (sine_scaled(index) + (64'd1 << (40 - width))) >>> (41 - width);
  endfunction

endpackage
