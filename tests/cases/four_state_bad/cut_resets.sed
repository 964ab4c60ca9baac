# The link FIFO and the four groups are left out of the core reset.
/^    sde_link_fifo u_link_fifo (/,/^    );/ s/(core_reset_n)/(1'b1)/
/^    sde_group u_group_[ns][ew] (/,/^    );/ s/(core_reset_n)/(1'b1)/
