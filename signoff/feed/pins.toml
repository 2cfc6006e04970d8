# The block pins feed each rail, so the sign-off run adds nothing here.
