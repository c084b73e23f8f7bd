/if (!rst_n) begin/{n;/miss_valid <= 1'b0;/d}
