// ==============================================================================
// lane_interpolator_weights.v  Keys cubic weights at 1/64 phase
// ==============================================================================

module lane_interpolator_weights (
    input  [5:0] phase,
    output [4:0] outer_left,
    output [8:0] inner_left,
    output [8:0] inner_right,
    output [4:0] outer_right
);

    // The outer weights W0 and W3 are never positive, so their magnitudes
    // are held and subtracted by the filter.
    reg [27:0] weights;

    always @(*) begin
        case (phase)
            6'd0  : weights = {5'd0 , 9'd256, 9'd0  , 5'd0 };
            6'd1  : weights = {5'd2 , 9'd256, 9'd2  , 5'd0 };
            6'd2  : weights = {5'd4 , 9'd256, 9'd4  , 5'd0 };
            6'd3  : weights = {5'd5 , 9'd254, 9'd7  , 5'd0 };
            6'd4  : weights = {5'd7 , 9'd253, 9'd10 , 5'd0 };
            6'd5  : weights = {5'd8 , 9'd252, 9'd13 , 5'd1 };
            6'd6  : weights = {5'd10, 9'd251, 9'd16 , 5'd1 };
            6'd7  : weights = {5'd11, 9'd248, 9'd20 , 5'd1 };
            6'd8  : weights = {5'd12, 9'd247, 9'd23 , 5'd2 };
            6'd9  : weights = {5'd13, 9'd244, 9'd27 , 5'd2 };
            6'd10 : weights = {5'd14, 9'd242, 9'd31 , 5'd3 };
            6'd11 : weights = {5'd15, 9'd239, 9'd35 , 5'd3 };
            6'd12 : weights = {5'd16, 9'd237, 9'd39 , 5'd4 };
            6'd13 : weights = {5'd17, 9'd233, 9'd44 , 5'd4 };
            6'd14 : weights = {5'd17, 9'd230, 9'd48 , 5'd5 };
            6'd15 : weights = {5'd18, 9'd226, 9'd53 , 5'd5 };
            6'd16 : weights = {5'd18, 9'd222, 9'd58 , 5'd6 };
            6'd17 : weights = {5'd18, 9'd218, 9'd63 , 5'd7 };
            6'd18 : weights = {5'd19, 9'd214, 9'd68 , 5'd7 };
            6'd19 : weights = {5'd19, 9'd210, 9'd73 , 5'd8 };
            6'd20 : weights = {5'd19, 9'd206, 9'd78 , 5'd9 };
            6'd21 : weights = {5'd19, 9'd200, 9'd84 , 5'd9 };
            6'd22 : weights = {5'd19, 9'd196, 9'd89 , 5'd10};
            6'd23 : weights = {5'd19, 9'd192, 9'd94 , 5'd11};
            6'd24 : weights = {5'd19, 9'd186, 9'd100, 5'd11};
            6'd25 : weights = {5'd19, 9'd182, 9'd105, 5'd12};
            6'd26 : weights = {5'd18, 9'd176, 9'd111, 5'd13};
            6'd27 : weights = {5'd18, 9'd171, 9'd116, 5'd13};
            6'd28 : weights = {5'd18, 9'd166, 9'd122, 5'd14};
            6'd29 : weights = {5'd17, 9'd160, 9'd127, 5'd14};
            6'd30 : weights = {5'd17, 9'd155, 9'd133, 5'd15};
            6'd31 : weights = {5'd16, 9'd149, 9'd138, 5'd15};
            6'd32 : weights = {5'd16, 9'd144, 9'd144, 5'd16};
            6'd33 : weights = {5'd15, 9'd138, 9'd149, 5'd16};
            6'd34 : weights = {5'd15, 9'd133, 9'd155, 5'd17};
            6'd35 : weights = {5'd14, 9'd127, 9'd160, 5'd17};
            6'd36 : weights = {5'd14, 9'd122, 9'd166, 5'd18};
            6'd37 : weights = {5'd13, 9'd116, 9'd171, 5'd18};
            6'd38 : weights = {5'd13, 9'd111, 9'd176, 5'd18};
            6'd39 : weights = {5'd12, 9'd106, 9'd181, 5'd19};
            6'd40 : weights = {5'd11, 9'd100, 9'd186, 5'd19};
            6'd41 : weights = {5'd11, 9'd95 , 9'd191, 5'd19};
            6'd42 : weights = {5'd10, 9'd89 , 9'd196, 5'd19};
            6'd43 : weights = {5'd9 , 9'd83 , 9'd201, 5'd19};
            6'd44 : weights = {5'd9 , 9'd79 , 9'd205, 5'd19};
            6'd45 : weights = {5'd8 , 9'd73 , 9'd210, 5'd19};
            6'd46 : weights = {5'd7 , 9'd68 , 9'd214, 5'd19};
            6'd47 : weights = {5'd7 , 9'd63 , 9'd218, 5'd18};
            6'd48 : weights = {5'd6 , 9'd58 , 9'd222, 5'd18};
            6'd49 : weights = {5'd5 , 9'd53 , 9'd226, 5'd18};
            6'd50 : weights = {5'd5 , 9'd49 , 9'd229, 5'd17};
            6'd51 : weights = {5'd4 , 9'd44 , 9'd233, 5'd17};
            6'd52 : weights = {5'd4 , 9'd40 , 9'd236, 5'd16};
            6'd53 : weights = {5'd3 , 9'd35 , 9'd239, 5'd15};
            6'd54 : weights = {5'd3 , 9'd31 , 9'd242, 5'd14};
            6'd55 : weights = {5'd2 , 9'd27 , 9'd244, 5'd13};
            6'd56 : weights = {5'd2 , 9'd23 , 9'd247, 5'd12};
            6'd57 : weights = {5'd1 , 9'd19 , 9'd249, 5'd11};
            6'd58 : weights = {5'd1 , 9'd16 , 9'd251, 5'd10};
            6'd59 : weights = {5'd1 , 9'd13 , 9'd252, 5'd8 };
            6'd60 : weights = {5'd0 , 9'd9  , 9'd254, 5'd7 };
            6'd61 : weights = {5'd0 , 9'd6  , 9'd255, 5'd5 };
            6'd62 : weights = {5'd0 , 9'd5  , 9'd255, 5'd4 };
            6'd63 : weights = {5'd0 , 9'd2  , 9'd256, 5'd2 };
        endcase
    end

    assign outer_left  = weights[27:23];
    assign inner_left  = weights[22:14];
    assign inner_right = weights[13:5];
    assign outer_right = weights[4:0];

endmodule
