name,figure,value
rewa_eq,excepted_endpoints,2748
rewa_eq,exceptions,26
rewa_eq,max_delays_ns,58.678
rewa_eq,timed_endpoints,35642
rewa_eq,wire_length_um,1.06393e+06
