s/register_data = {29'd0, status_cal_pending, status_outstanding, status_active_bank};/register_data = {29'd0, 1'b0, status_outstanding, status_active_bank};/
