name,figure,value
honeydew_art,bench_accepts_per_100_cycles,100
honeydew_art,bench_atomics_per_round_trip,48
honeydew_art,synth_cells,49657
