/^  PIN rsp_valid$/,/^  END rsp_valid$/s/RECT .*/RECT 150 150 150.024 150.24 ;/
