s/\.cfg_enable     (cfg_lane_en\[[0-3]\]),/.cfg_enable     (1'b1),/
