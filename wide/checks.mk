# Own checks of release 3.0
