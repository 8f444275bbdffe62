# drops the reset of the FIFO's write pointer in Gray code, so msi_ready is unknown after reset
/if (fab_side_rst) begin/,/end else if (push) begin/{/write_gray <= 4'd0;/d}
