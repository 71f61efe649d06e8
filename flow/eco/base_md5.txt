16b0e6dfa549 flow_top/results/asap7/tieke_dcg/base/6_final.v
5519aee833fc flow_top/results/asap7/tieke_dcg/base/6_final.def
d734cb971e18 flow/results/asap7/dcg_tile/base/6_final.v
41d35f473a22 flow/results/asap7/dcg_tile/base/6_final.def
