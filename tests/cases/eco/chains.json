{"level": "rxb_top", "scan_flops": 3, "lockup_cell": "sg13g2_dllrq_1", "partitions": [],
 "chains": [{"index": 0, "length": 3, "wire_um": 0.0, "lockup": "scan_lockup_0", "flops": ["a", "b", "c"]}]}
