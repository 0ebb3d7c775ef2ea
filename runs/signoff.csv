name,figure,value
rewa_eq,bench_latency_cycles,2600
rewa_eq,bench_tones_per_us,92.18
rewa_eq,excepted_endpoints,2748
rewa_eq,exceptions,26
rewa_eq,max_delays_ns,58.678
rewa_eq,power_mw,11.6719
rewa_eq,timed_endpoints,35642
rewa_eq,wire_length_um,1.06393e+06
