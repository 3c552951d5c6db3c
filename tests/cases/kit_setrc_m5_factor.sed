/-layer M5 /s/-capacitance 1.8188858E-01/-capacitance 1.8017265E-01/
