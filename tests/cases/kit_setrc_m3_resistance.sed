/-layer M3 /s/-resistance 3.63251E-02/-resistance 3.80000E-02/
