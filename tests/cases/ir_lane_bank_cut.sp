* Netlist for VDD on default

* Resistive network
R0 Node_M5_732_1437 Node_M6_732_1437 R=5.900000e+00
R1 Node_M6_588_1437 Node_M6_732_1437 R=1.898000e-01
R2 Node_M6_732_1437 Node_M6_876_1437 R=1.898000e-01
R3 Node_M4_732_1440 Node_M5_732_1437
