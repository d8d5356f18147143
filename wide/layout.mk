# Layout of release 3.0
# Stages, pictures and own checks of release 3.0 on its final database.
