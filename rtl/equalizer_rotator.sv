// ----------------------------------------------------------------------------
// equalizer_rotator.sv : phase to rotation factor by table and correction
// ----------------------------------------------------------------------------
module equalizer_rotator (
    input  logic               clk,
    input  logic [19:0]        phase,
    output logic signed [12:0] rotation_re,
    output logic signed [12:0] rotation_im
);

    // ------------------------------------------------------------------------
    // Cosine and sine at the centres of 64 segments of one octant, 2^11 scale
    // ------------------------------------------------------------------------
    function automatic logic [22:0] table_entry(input logic [5:0] segment);
        case (segment)
            6'd0:   table_entry = {12'd2048, 11'd13};
            6'd1:   table_entry = {12'd2048, 11'd38};
            6'd2:   table_entry = {12'd2047, 11'd63};
            6'd3:   table_entry = {12'd2046, 11'd88};
            6'd4:   table_entry = {12'd2045, 11'd113};
            6'd5:   table_entry = {12'd2043, 11'd138};
            6'd6:   table_entry = {12'd2041, 11'd163};
            6'd7:   table_entry = {12'd2039, 11'd188};
            6'd8:   table_entry = {12'd2037, 11'd213};
            6'd9:   table_entry = {12'd2034, 11'd238};
            6'd10:  table_entry = {12'd2031, 11'd263};
            6'd11:  table_entry = {12'd2028, 11'd288};
            6'd12:  table_entry = {12'd2024, 11'd313};
            6'd13:  table_entry = {12'd2020, 11'd338};
            6'd14:  table_entry = {12'd2016, 11'd363};
            6'd15:  table_entry = {12'd2011, 11'd387};
            6'd16:  table_entry = {12'd2006, 11'd412};
            6'd17:  table_entry = {12'd2001, 11'd436};
            6'd18:  table_entry = {12'd1995, 11'd461};
            6'd19:  table_entry = {12'd1990, 11'd485};
            6'd20:  table_entry = {12'd1984, 11'd510};
            6'd21:  table_entry = {12'd1977, 11'd534};
            6'd22:  table_entry = {12'd1970, 11'd558};
            6'd23:  table_entry = {12'd1963, 11'd582};
            6'd24:  table_entry = {12'd1956, 11'd607};
            6'd25:  table_entry = {12'd1949, 11'd630};
            6'd26:  table_entry = {12'd1941, 11'd654};
            6'd27:  table_entry = {12'd1932, 11'd678};
            6'd28:  table_entry = {12'd1924, 11'd702};
            6'd29:  table_entry = {12'd1915, 11'd725};
            6'd30:  table_entry = {12'd1906, 11'd749};
            6'd31:  table_entry = {12'd1897, 11'd772};
            6'd32:  table_entry = {12'd1887, 11'd795};
            6'd33:  table_entry = {12'd1877, 11'd818};
            6'd34:  table_entry = {12'd1867, 11'd841};
            6'd35:  table_entry = {12'd1857, 11'd864};
            6'd36:  table_entry = {12'd1846, 11'd887};
            6'd37:  table_entry = {12'd1835, 11'd910};
            6'd38:  table_entry = {12'd1824, 11'd932};
            6'd39:  table_entry = {12'd1812, 11'd954};
            6'd40:  table_entry = {12'd1800, 11'd976};
            6'd41:  table_entry = {12'd1788, 11'd999};
            6'd42:  table_entry = {12'd1776, 11'd1020};
            6'd43:  table_entry = {12'd1763, 11'd1042};
            6'd44:  table_entry = {12'd1750, 11'd1064};
            6'd45:  table_entry = {12'd1737, 11'd1085};
            6'd46:  table_entry = {12'd1724, 11'd1106};
            6'd47:  table_entry = {12'd1710, 11'd1127};
            6'd48:  table_entry = {12'd1696, 11'd1148};
            6'd49:  table_entry = {12'd1682, 11'd1169};
            6'd50:  table_entry = {12'd1667, 11'd1190};
            6'd51:  table_entry = {12'd1652, 11'd1210};
            6'd52:  table_entry = {12'd1637, 11'd1230};
            6'd53:  table_entry = {12'd1622, 11'd1250};
            6'd54:  table_entry = {12'd1607, 11'd1270};
            6'd55:  table_entry = {12'd1591, 11'd1289};
            6'd56:  table_entry = {12'd1575, 11'd1309};
            6'd57:  table_entry = {12'd1559, 11'd1328};
            6'd58:  table_entry = {12'd1543, 11'd1347};
            6'd59:  table_entry = {12'd1526, 11'd1366};
            6'd60:  table_entry = {12'd1509, 11'd1385};
            6'd61:  table_entry = {12'd1492, 11'd1403};
            6'd62:  table_entry = {12'd1475, 11'd1421};
            6'd63:  table_entry = {12'd1457, 11'd1439};
            default: table_entry = '0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: octant, segment and residual
    // ------------------------------------------------------------------------
    // Odd octants are mirrored: segment 63 - i with residual -r. The residual
    // r (2^-20 turn) becomes radians times 2^17 by the factor 201 / 256.
    logic [2:0]         octant;
    logic [5:0]         segment;
    logic signed [10:0] residual;
    logic signed [18:0] residual_scaled;
    logic [22:0]        entry;

    assign octant          = phase[19:17];
    assign segment         = octant[0] ? ~phase[16:11] : phase[16:11];
    assign residual        = $signed({~phase[10], phase[9:0]});
    assign residual_scaled = (19'(residual) <<< 7) + (19'(residual) <<< 6) + (19'(residual) <<< 3)
                           + 19'(residual) + 19'sd128;
    assign entry           = table_entry(segment);

    logic [2:0]         octant_1;
    logic [11:0]        cosine_1;
    logic [10:0]        sine_1;
    logic signed [10:0] delta_1;

    always_ff @(posedge clk) begin
        octant_1 <= octant;
        cosine_1 <= entry[22:11];
        sine_1   <= entry[10:0];
        delta_1  <= 11'(residual_scaled >>> 8);
    end

    // ------------------------------------------------------------------------
    // Stage 2: first-order correction products
    // ------------------------------------------------------------------------
    logic [2:0]         octant_2;
    logic [11:0]        cosine_2;
    logic [10:0]        sine_2;
    logic signed [22:0] cosine_delta;
    logic signed [22:0] sine_delta;

    always_ff @(posedge clk) begin
        octant_2     <= octant_1;
        cosine_2     <= cosine_1;
        sine_2       <= sine_1;
        cosine_delta <= $signed({1'b0, cosine_1}) * delta_1;
        sine_delta   <= $signed({1'b0, sine_1}) * delta_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: corrected values and octant restore
    // ------------------------------------------------------------------------
    // cos(t + d) = c - s d and sin(t + d) = s + c d; a mirrored octant
    // turns the sign of d. The result is exp(-j phase).
    logic signed [5:0]  sine_correction;
    logic signed [5:0]  cosine_correction;
    logic signed [12:0] corrected_cosine;
    logic signed [12:0] corrected_sine;
    logic signed [12:0] x;
    logic signed [12:0] y;

    assign sine_correction   = 6'((sine_delta + 23'sd65536) >>> 17);
    assign cosine_correction = 6'((cosine_delta + 23'sd65536) >>> 17);

    assign corrected_cosine = octant_2[0] ? 13'(cosine_2) + 13'(sine_correction)
                                          : 13'(cosine_2) - 13'(sine_correction);
    assign corrected_sine   = octant_2[0] ? 13'(sine_2) - 13'(cosine_correction)
                                          : 13'(sine_2) + 13'(cosine_correction);

    assign x = octant_2[0] ? corrected_sine : corrected_cosine;
    assign y = octant_2[0] ? corrected_cosine : corrected_sine;

    always_ff @(posedge clk) begin
        case (octant_2[2:1])
            2'd0:    begin rotation_re <= x;  rotation_im <= -y; end
            2'd1:    begin rotation_re <= -y; rotation_im <= -x; end
            2'd2:    begin rotation_re <= -x; rotation_im <= y;  end
            default: begin rotation_re <= y;  rotation_im <= x;  end
        endcase
    end

endmodule
