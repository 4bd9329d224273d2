// Element product at one lane, the RTL and its mutant on the same inputs
module product_pair (
    input [7:0] elements,
    input [11:0] digits,
    input [7:0] negates
);

    wire [15:0] sum;
    wire [15:1] carry;
    wire [15:0] mutant_sum;
    wire [15:1] mutant_carry;

    ebu_element_product #(.LANES(1)) u_product (
        .elements(elements),
        .digits(digits),
        .negates(negates),
        .sum(sum),
        .carry(carry)
    );

    ebu_element_product_mutant #(.LANES(1)) u_mutant_product (
        .elements(elements),
        .digits(digits),
        .negates(negates),
        .sum(mutant_sum),
        .carry(mutant_carry)
    );

    always @(*)
        assert(sum == mutant_sum && carry == mutant_carry);

endmodule
