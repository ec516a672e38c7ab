// Build settings shared by the node and its partitions

// MAC lanes per partition, 1 or 2
`define STEQ_MAC_LANES 1
