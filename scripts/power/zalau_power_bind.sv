bind zalau_dce_tb zalau_power_probe probe ();
