# ============================================================================
# difference.txt: registers that the RTL change of release 1.1 touches
# ============================================================================
# Read from eco/edge_last.patch (specification, section 17): the record gains
# bit 63, edge_last, which the site generator stores with each site, the fit
# carries in its tag stages and the result packer stores in its FIFO, and
# the ID register reads 0x45504302 in place of 0x45504301. eco/difference.py
# checks the simulated difference of the two syntheses against this list.
#
# kind    bits  register bits (* any index)           why
changed   15    u_result_packer.queue_q[*][63]          bit 63 of the record FIFO, zero in 1.0
changed   1     u_result_packer.head_data_q[63]         bit 63 of the FIFO head
changed   1     u_regs.rdata_q[0]                       the ID read: bits 1:0 of 0x45504302
changed   1     u_regs.rdata_q[1]                       the ID read: bits 1:0 of 0x45504302
new       15    u_site_generator.site_memory[*][64]     edge_last in the site store
new       1     u_site_generator.site_head_q[64]        edge_last at the site store's head
new       11    u_edge_fit.stage_tag_q[*][35]           edge_last in the fit's tag stages
new       1     u_edge_fit.record_q[63]                 edge_last in the record register
