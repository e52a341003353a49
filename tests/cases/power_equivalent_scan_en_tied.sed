/u_result_output (/,/);/s/\.scan_en             (scan_en),/.scan_en             (1'b0),/
