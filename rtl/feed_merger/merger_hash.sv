// Both hashes of the instrument table for one key {book, tag}
module merger_hash
    import merger_hash_pkg::*;
(
    input  logic [KEY_BITS-1:0]                     key,
    output logic [H1_BITS-1:0]                      h1,
    output logic [H2_FUNCTIONS-1:0][H2_BITS-1:0]    h2
);

    always_comb begin
        for (int bit_index = 0; bit_index < H1_BITS; bit_index++) begin
            h1[bit_index] = ^(key & H1_MASK[bit_index]);
        end
        for (int function_index = 0; function_index < H2_FUNCTIONS; function_index++) begin
            for (int bit_index = 0; bit_index < H2_BITS; bit_index++) begin
                h2[function_index][bit_index] = ^(key & H2_MASK[function_index][bit_index]);
            end
        end
    end

endmodule
