s/\.wr_ready      (lane_wr_ready\[\([0-3]\)\]),/.wr_ready      (lane_wr_ready[\1] | ~cfg_lane_en[\1]),/
