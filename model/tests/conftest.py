def pytest_configure(config):
    config.addinivalue_line("markers", "exhaustive: every single and double symbol error, run by make model-exhaustive")
