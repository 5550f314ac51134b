// Subband-to-lane table

package lane_table;

  localparam int BANDS = 7;

  // Subband numbers
  localparam int LL2 = 0;
  localparam int HL2 = 1;
  localparam int LH2 = 2;
  localparam int HH2 = 3;
  localparam int HL1 = 4;
  localparam int LH1 = 5;
  localparam int HH1 = 6;

  // Lane of each subband
  function automatic int band_lane(input int lanes, input int band);
    int result;
    case (lanes)
      3: begin
        case (band)
          LL2, HL1, HH2: result = 0;
          HL2, LH1: result = 1;
          default: result = 2;
        endcase
      end
      5: begin
        case (band)
          LL2, HL1: result = 0;
          HL2, LH1: result = 1;
          HH1: result = 2;
          LH2: result = 3;
          default: result = 4;
        endcase
      end
      6: begin
        case (band)
          HL1: result = 0;
          LH1: result = 1;
          HH1: result = 2;
          LL2, HL2: result = 3;
          LH2: result = 4;
          default: result = 5;
        endcase
      end
      default: begin
        case (band)
          LL2, HL1: result = 0;
          HL2, LH1: result = 1;
          LH2, HH1: result = 2;
          default: result = 3;
        endcase
      end
    endcase
    return result;
  endfunction

  // Context of each subband in its lane, in table order
  function automatic int band_context(input int lanes, input int band);
    int result;
    case (lanes)
      3: begin
        case (band)
          HL1, LH1, HH1: result = 0;
          HH2: result = 2;
          default: result = 1;
        endcase
      end
      5: begin
        case (band)
          LL2, HL2: result = 1;
          default: result = 0;
        endcase
      end
      6: begin
        case (band)
          HL2: result = 1;
          default: result = 0;
        endcase
      end
      default: begin
        case (band)
          LL2, HL2, LH2: result = 1;
          default: result = 0;
        endcase
      end
    endcase
    return result;
  endfunction

  // Subbands of one lane
  function automatic int lane_contexts(input int lanes, input int lane);
    int count;
    count = 0;
    for (int band = 0; band < BANDS; band++) begin
      if (band_lane(lanes, band) == lane) count++;
    end
    return count;
  endfunction

  // Contexts that every lane must hold
  function automatic int most_contexts(input int lanes);
    int most;
    most = 1;
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane_contexts(lanes, lane) > most) most = lane_contexts(lanes, lane);
    end
    return most;
  endfunction

endpackage
