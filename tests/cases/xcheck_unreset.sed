# ----------------------------------------------------------------------
# xcheck_unreset.sed  mask buffer state left out of reset
# ----------------------------------------------------------------------

# Applied to a copy of reoc_mask_buffer.v. The reset branch holds the
# state instead of clearing it, so it stays unknown after reset.
/if (!rst_n)$/{
n
s/buffer_state\[2\*b +: 2\] <= EMPTY;/buffer_state[2*b +: 2] <= buffer_state[2*b +: 2];/
}
