# Global route check

# check the weak drivers once more after antenna repair
::check_weak_drivers 0.45
