# Let tile_req_ready keep its value through reset instead of clearing it
/if (!rst_n_sync) begin/{
n
s/tile_req_ready <= 1'b0;/tile_req_ready <= tile_req_ready;/
}
