# register                  anchor    target
u_output_packer.out_wait    ports     bp_
u_regs.out_wait_seen        module    u_regs
