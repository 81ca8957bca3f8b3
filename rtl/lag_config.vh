// Block configuration

// Buckets per slice, a multiple of four from 768 to 1536
`ifndef LAG_BUCKETS
`define LAG_BUCKETS 1024
`endif
