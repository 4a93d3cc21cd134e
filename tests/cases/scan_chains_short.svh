// chain 0: 1098 flops, 0 latches, parity 0
// chain 1: 1099 flops, 0 latches, parity 1
// chain 2: 1097 flops, 7 latches, parity 0
// chain 3: 1099 flops, 1 latches, parity 1
localparam int CHAINS = 4;
localparam int FLOPS [CHAINS] = '{1098, 1099, 1097, 1099};
localparam int LATCHES [CHAINS] = '{0, 0, 7, 1};
localparam bit PARITY [CHAINS] = '{0, 1, 0, 1};
