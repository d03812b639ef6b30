# Bypass the clamp of mctx_req_valid, so that its output follows its data input
/^module \\lmp_clamp\$lmp_port\.u_clamp_mctx_req_valid /,/^endmodule/s/\.B(pass)/.B(1'b1)/
/u_clamp_mctx_req_valid[./]g_bit\[0\]\.u_and/,/;/s/\.B([^)]*)/.B(1'b1)/
