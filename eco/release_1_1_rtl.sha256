# sha256 of every RTL file of release 1.1 (commit 20fee7f), written with: git archive 20fee7f rtl | tar -x; sha256sum rtl/*.sv
bc289649175e0ba0c68ed7177a7396d09a785ec05fe4046c620cb7f5fbf81f2c  rtl/asq_clamp.sv
23eda83e3e569b30fc00fe03fa68ea8b71d24e6f47094bd5820dda89225568e3  rtl/asq_clock_gate.sv
4e27c41e50dca1625cfcf64cd8ed9c8e913300d443342e9a8e870e970869f3e8  rtl/asq_config_regs.sv
cd0467e53a6c7edd2102a0de43f1e06a40bc1179d28593ad35c7cdbb8106377b  rtl/asq_lane.sv
e0abfd43bcb590f9e3ef709c10b0c556715871ff545f3faac081c4e1ae8209de  rtl/asq_lane_bank_arbiter.sv
d8c5d40fb10f54dacf08c0dc3a5e6024f338e022bf5a4726953824aaac4103b2  rtl/asq_lane_bitmap_fetch.sv
6e75e2915f8c61ca8e4408f8cae4c0031c4f542d03c88735bd923c6f9d79c69d  rtl/asq_lane_fifo.sv
aa911effd20415695292c56ab2265457ada70390a3e5244159ec717cbe412c70  rtl/asq_lane_lookahead.sv
92fb9597a9ea56966ad9a87b1cde4314cb357299e03ff84823e65ded07e2fc71  rtl/asq_lane_packer.sv
381e27094c4c43f60b63507bd9046ec12726e240c5d0321c327253c2247d8ded  rtl/asq_lane_pkg.sv
607d8a70dc9870fd5c443952cb75613cfa33b89150d99f4e2b38d9a8a3db51ef  rtl/asq_lane_refill.sv
3fbcafac5103ef0e2fc2a5898f07dac0231ac163ee0f941f4248ee08170f1d72  rtl/asq_lane_register.sv
2ec6884b0d70185376a7e16b82d9300c1e5e25f1ecfb748945519ccec4d1b2f2  rtl/asq_lane_transfer.sv
308566c163337796b3476ed11c29b5df9f1d3249590f78951851601a52d1cd1e  rtl/asq_lane_write_queue.sv
50464ee6b9f58940e73d3cac47d15244d37dbee8abf28c002e863c484cd8121b  rtl/asq_neighbor_stage.sv
6dd2f5d63346ff53c07d5c0a6a7f86e4ca919eab10f534b7e867a3121ea43263  rtl/asq_reset_sync.sv
a9973011844f1843a6469e85a36746741f016c942c740eec946c37b870a5cc86  rtl/asq_ring_node.sv
bf79cdfad255e8911319c3d5e3edba049e03742efe8b3dd56628bf9476a69fd4  rtl/asq_sram_256x128.sv
687f23e5478acf6961894033cf368d1921a7293b545541b4ca418232fed9450c  rtl/asq_sram_256x64.sv
a7a13fece0483476a4b62e248e75acfe1f347ab583b3708cc2e40b660dfcd504  rtl/asq_sram_64x256.sv
34702525eba28e4d5f31fd99c8115816e58411046c694b027b3245bdbc571264  rtl/asq_sync.sv
bc9473dac3a747cd8185c86678fd798a6d74a902822911399912c7a4e6a077ab  rtl/asq_top.sv
b059ae3c18578042cecd1a009415367911eccb3b0fa331696f51cc147b8f32a5  rtl/asq_top_axi_master.sv
4500965aa9885f40b3614b4e40af669339fd7886f8c486b5a9cde6e9e7739143  rtl/asq_top_consumer_port.sv
fe5d6feff5e1adc0b81282826292bf0cd022909de9ad3a5a470de565c46cf577  rtl/asq_top_fifo.sv
d1e5b718ac0b106f9d5561b297238fcf278b8c64f3407c4afac2745863422a17  rtl/asq_top_lane_fifo.sv
f0ad25a891fa9ab72a23bbb4b5c3dd8b7837fedb0cecddeccd685fc501d71707  rtl/asq_top_read_assembly.sv
329d7b26d5439e5a77c1a7e6ce1a4a0ff51f09b80188d42ec66fd27d035fb30e  rtl/asq_top_request_queue.sv
f82be302ef3d731f5103b12bc6282829cc03f2f757837bbe2e68143146917234  rtl/asq_top_tile_manager.sv
38e65c671e9f09a2519ed49a981086c0a0c19c380ce8078cedb8a39873b9902c  rtl/asq_top_transfer.sv
595e93b8ae80e6b436b1ad18ba6fb05f832931244c8c3b5bf51bf12e107f2fe9  rtl/asq_top_write_dist.sv
