# Colesberg-SPC reference model
