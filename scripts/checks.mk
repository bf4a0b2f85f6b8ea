# Sign-off and the project's own checks
