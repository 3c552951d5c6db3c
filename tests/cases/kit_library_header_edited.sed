s/^  nom_voltage : 0.77;/  nom_voltage : 0.7;/
